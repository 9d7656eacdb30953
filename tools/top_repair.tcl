# Repair settings of laypnr for the top, sourced by the layout's hooks after the clock tree and
# on global routes.

# laypnr cures crosstalk on nets over and into hardened blocks by default. No limit of the
# specification or of sign-off asks for it, and on the first global routes of the top it put
# 32,632 buffers on 29,917 nets and overflowed the router, so the cures are turned off.
set_signoff_parts -noise_cures 0
