equiv-lane-23: CI's equivalence proof of the lane after the second round of repairs
===================================================================================

CI proves the lane's placed netlist equal to its RTL. After the second round of RTL repairs
(commit c922d39) the proof gave no answer after 725 to 1,236 s, with no relation found between
the registers of the two sides. Naming the reset (``rst_n`` low for four cycles) did not change
that.

The same proof on the synthesized netlist, before placement and scan, ended the same way after
817 s, so the placement and the scan chains were not the cause. The points that differed were
all in the result stage (``out_changed``, ``out_error`` and the registers behind them), and
among their inputs was a value that the reference leaves unknown. The reference written from
the RTL turns these reads into unknown values: ``slot_finishing``, ``slot_changes``,
``slot_settled``, ``slot_errors``, ``slot_revoked`` and ``slot_data`` in the result stage, and
the parked line.

A lane at two decoders has six line slots and a three-bit slot number, so a read of a slot
array with a number of 6 or 7 (which only happens while that number is not valid) is unknown in
the RTL and any value in the netlist. The repairs added registers that load such reads every
cycle (``locked_changes`` takes ``slot_changes[locked_slot]``). When the proof requires the
netlist to agree with every value of an unknown, these registers never pair.

With an unknown of the reference taken as a don't-care, the placed netlist of rse_lane-23 is
proved equivalent in 26 s (``make lane-equiv``, commit 0418908), and in 31 to 32 s in CI. The
setting and its reason stand in ``tools/README.rst``.
