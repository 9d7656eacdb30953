rse_top-11: detailed route of the top
=====================================

The detailed route ran on the global routes of rse_top-10. Its first call ended after seven
rounds with one marker left, in the spine's north-east corner where port 1's read data come in::

  Violations left: 1 Short on M6.
    1 at ( 201.30 371.65 ) - ( 201.39 371.68 ): more nets than tracks
  [WARNING DRT-9910] 1 violations are left after 7 rounds; this call does not close the route.

Extraction then refused the layout (``RCX-0577``, two nets touching). A further call of the
router goes on from the wires that the first one left, so a hook after the detailed route now
calls it again while the marker report is not empty, at most three times. The second call
closed the route in 114 s. The route is 1,430,386 um long with 962,196 vias, none on M8 or M9.

On extracted parasitics::

  top timing slow: setup wns 19.7 ps, tns 0.0 ps, hold wns -0.0 ps, tns -0.0 ps
  top timing fast: setup wns 199.1 ps, tns 0.0 ps, hold wns -7.2 ps, tns -17.0 ps
  top clock slow: registers 439.8 to 486.0 ps (mean 455.5), lane pins 166.5 to 173.3 ps
  top clock fast: registers 237.8 to 273.3 ps (mean 249.6), lane pins 97.2 to 103.4 ps

Setup now meets at the slow corner. The clock gate enable fed by ``f1_arready``, -33.9 ps on
global routes, reads +19.7 ps or better on the routed wires, as do the output ports that had
detoured round the corner.

Hold fails at ten endpoints at the fast corner, all from scan inputs into lane 3's scan pins::

  scan_in[50] (in)                 input external delay at the spine's mean clock arrival, 231.5 ps
  input1237/Y (BUFx2)              260.9
  u_lane3/scan_in[2] (rse_lane)    264.3 arrival, 271.6 required (lane pin clock 103.9 + 159.7 hold)
                                   -7.2 slack

Cause and fix
-------------

Global routing estimated the spine's tree 12 ps slower at the fast corner than extraction
found it (mean 262.0 against 249.6 ps), and the lane pins only 6 ps slower. The port budgets
count from the spine's mean arrival, so every input path into a lane lost about 6 ps of hold
once routed, and the repair on global routes had left these paths only a few ps above its
8 ps margin. The top now repairs once more on extracted parasitics after the route closes,
to 5 ps of hold at the ends that miss, and routes again where that repair moved cells
(rse_top-12).

The router also warns that metal lies within the edge spacing of the die in four places
(``DRT-9970``, the first at ``f1_arid[1]`` on M6 at the north-east die corner). The top is not
abutted to anything, so this was left as it is.
