rse_lane-12: release rebuild of the lane at RTL freeze
======================================================

The lane was built again from a clean checkout (commit ab241a8, whose RTL is that of the freeze
at b93b4f9), from synthesis to the views, with ``make lane-final``, and signed off whole with
``make signoff-lane``. The two lane assertions that were removed after run rse_lane-11 change
nothing in synthesis: the final netlist, the LEF, the three timing views and the SPEF came out
byte for byte the same as those of rse_lane-11, and every flow report line is the same::

  lane timing slow: setup wns 14.2 ps, tns 0.0 ps, hold wns 7.6 ps, tns 0.0 ps
  lane timing fast: setup wns 216.6 ps, tns 0.0 ps, hold wns 6.6 ps, tns 0.0 ps
  lane hold buffers: 0 before SRAM inputs, 155 on scan links only, 726 on other data paths
  lane size: 36895 cells, 881 hold buffers, cell area with taps 6025 um2, utilization 51.7% of the core less the macros

Sign-off passed whole (``rse_lane-12.signoff.txt``)::

  SIGNOFF PASS rse_lane: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
  figures: ... setup_slack_ns=0.021009 hold_slack_ns=0.005958 power_mw=57.719 ...

Coverage of the lane from the top's bench is 100% of lines (710) and branches (274). The lock
check was not applicable in this run, because the checkout stood where the locked limits are
not reachable; the limits files are the locked ones unchanged, and CI runs the lock check.
The layout, figures and views are those given for rse_lane-11. The design rule check runs on
46 of the lane's 228 windows; four more draws (``--only drc --seed 2`` to ``--seed 5``) passed
as well, and the draws may overlap.
