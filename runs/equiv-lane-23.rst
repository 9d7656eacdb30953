equiv-lane-23: CI's equivalence proof of the lane after the second round of repairs
===================================================================================

CI proves the lane's placed netlist equal to its RTL. After the second round of RTL repairs
(commit c922d39) the proof ended INCONCLUSIVE (exit 2) after 725 to 1,236 s, with no relation
found between the registers of the two sides. Naming the reset (``rst_n`` low for four cycles)
did not change that.

The same job on the synthesized netlist, before placement and scan, ended the same way after
817 s, so the placement and the scan chains were not the cause. Its report named 530 points
that differ, all in the result stage (``out_changed``, ``out_error`` and the registers behind
them), and among their inputs an open net of the reference. The reference writer lists what it
turns into x::

    x u_result.park_line
    warning rse_result.sv:170: this read of slot_finishing can pass the end of [5:0]
    warning rse_result.sv:400: this read of slot_changes can pass the end of [5:0]

A lane at two decoders has six line slots and a three-bit slot number, so a read of a slot
array with a number of 6 or 7 (which only happens while that number is not valid) is x in the
reference and any value in the netlist. The repairs added registers that load such reads every
cycle (``locked_changes`` takes ``slot_changes[locked_slot]``), and under ``golden_x: free``
the netlist has to agree with every value of an x, so these registers never pair.

With the reference's x taken as a don't-care (``golden_x: dont_care``), the placed netlist of
rse_lane-23 proves EQUIVALENT in 26 s (``make lane-equiv``, commit 0418908).
