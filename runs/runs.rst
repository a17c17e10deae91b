.. ------------------------------------------------------------------
.. runs.rst : table of implementation runs
.. ------------------------------------------------------------------

=====================
ITASCA-HPD run table
=====================

Every run that decided something is listed below, failed ones too. Timing is at
the slow corner (1.08 V, 125 C) with 5% OCV derates and 3% setup uncertainty.
Up to placement the clocks are ideal and hold is listed only for completeness;
from the clock tree on, clocks are propagated, and hold is the worse of the slow
and fast corners. Parasitics are placement estimates, or global-route estimates
at that stage. Overflow is the global placer's density overflow up to placement
and the global router's total overflow (tiles times tracks) from runs 9 on. Area
is placed standard cells plus macros.

+-----+------------+------------------+--------------+----------+-------------+----------+----------+-----+--------------+-----------------------------------+
| Run | Level      | Stage reached    | MAC_LANES    | WNS (ns) | TNS (ns)    | Hold     | Overflow | DRC | Area (um2)   | Record                            |
+=====+============+==================+==============+==========+=============+==========+==========+=====+==============+===================================+
| 1   | hpd_part   | synthesis        | 2 and 1      |          |             |          |          |     | 791,125 /    | trial_synthesis.rst               |
|     |            |                  |              |          |             |          |          |     | 741,370      |                                   |
+-----+------------+------------------+--------------+----------+-------------+----------+----------+-----+--------------+-----------------------------------+
| 2   | hpd_part   | placement        | 2            | +0.212   | 0           | -0.480   | 0.099    |     | 822,432      | trial_synthesis.rst               |
+-----+------------+------------------+--------------+----------+-------------+----------+----------+-----+--------------+-----------------------------------+
| 3   | hpd_top    | placement        | 2            | -3.831   | -28.90      | -0.440   | 0.099    |     | 7,086,049    | top_first_placement.rst           |
+-----+------------+------------------+--------------+----------+-------------+----------+----------+-----+--------------+-----------------------------------+
| 4   | hpd_part   | placement        | 1            | +0.118   | 0           | -0.516   | 0.099    |     | 774,482      | trial_synthesis.rst               |
+-----+------------+------------------+--------------+----------+-------------+----------+----------+-----+--------------+-----------------------------------+
| 5   | hpd_top    | placement        | 1            | -3.369   | -27.86      | -0.407   | 0.099    |     | 6,671,575    | top_first_placement.rst           |
+-----+------------+------------------+--------------+----------+-------------+----------+----------+-----+--------------+-----------------------------------+
| 6   | hpd_top    | placement        | 1            | +0.485   | 0           | -0.425   | 0.099    |     | 6,671,424    | top_first_placement.rst           |
+-----+------------+------------------+--------------+----------+-------------+----------+----------+-----+--------------+-----------------------------------+
| 7   | hpd_top    | placement        | 1            | -0.126   | -0.240      | -0.229   | 0.099    |     | 6,671,805    | top_first_placement.rst           |
+-----+------------+------------------+--------------+----------+-------------+----------+----------+-----+--------------+-----------------------------------+
| 8   | hpd_part   | clock tree       | 1            | +0.100   | 0           | +0.052   |          |     | 815,145      | partition_routing.rst             |
+-----+------------+------------------+--------------+----------+-------------+----------+----------+-----+--------------+-----------------------------------+
| 9   | hpd_part   | global route     | 1            |          |             |          | 3,430    |     |              | partition_routing.rst             |
+-----+------------+------------------+--------------+----------+-------------+----------+----------+-----+--------------+-----------------------------------+
| 10  | hpd_part   | global route     | 1            |          |             |          | 976      |     |              | partition_routing.rst             |
+-----+------------+------------------+--------------+----------+-------------+----------+----------+-----+--------------+-----------------------------------+
| 11  | hpd_part   | global route,    | 1            |          |             |          | 2,063    |     |              | partition_routing.rst             |
|     |            | 10 iterations    |              |          |             |          |          |     |              |                                   |
+-----+------------+------------------+--------------+----------+-------------+----------+----------+-----+--------------+-----------------------------------+
| 12  | hpd_part   | global route     | 1            | -2.873   |             | -2.505   | 2,383    |     | 815,145      | partition_routing.rst             |
+-----+------------+------------------+--------------+----------+-------------+----------+----------+-----+--------------+-----------------------------------+
| 13  | hpd_top    | clock tree trial | 1            | +1.731   |             | -3.527   |          |     |              | top_clock_tree.rst                |
+-----+------------+------------------+--------------+----------+-------------+----------+----------+-----+--------------+-----------------------------------+
| 14  | hpd_part   | detailed route,  | 1            | -5.080   | -1,150      | -0.345   | 2,383    | 614 | 815,145      | partition_routing.rst             |
|     |            | GDS, views       |              |          |             |          |          |     |              |                                   |
+-----+------------+------------------+--------------+----------+-------------+----------+----------+-----+--------------+-----------------------------------+
| 15  | hpd_top    | global route     | 1            | -5.645   | -48.6       | -0.070   | 18,286   |     |              | top_clock_tree.rst                |
+-----+------------+------------------+--------------+----------+-------------+----------+----------+-----+--------------+-----------------------------------+
| 16  | hpd_part   | global route     | 1            |          |             |          | 1,585    |     |              | partition_routing.rst             |
+-----+------------+------------------+--------------+----------+-------------+----------+----------+-----+--------------+-----------------------------------+
| 17  | hpd_part   | global route     | 1            |          |             |          | 1,973    |     |              | partition_routing.rst             |
+-----+------------+------------------+--------------+----------+-------------+----------+----------+-----+--------------+-----------------------------------+
| 18  | hpd_part   | detailed route   | 1            | +0.038   |             | +0.050   | 0        | 0   |              | partition_routing.rst             |
+-----+------------+------------------+--------------+----------+-------------+----------+----------+-----+--------------+-----------------------------------+
| 19  | hpd_top    | GDS, on run 14   | 1            | -5.291   | -55.36      | +0.015   | 0        | 0   |              | top_clock_tree.rst                |
|     |            | views            |              |          |             |          |          |     |              |                                   |
+-----+------------+------------------+--------------+----------+-------------+----------+----------+-----+--------------+-----------------------------------+
| 20  | hpd_part   | GDS, views,      | 1            | -1.956   | -10.8       | -0.066   | 0        | 0   | 830,593      | partition_routing.rst             |
|     |            | signoff          |              |          |             |          |          |     |              |                                   |
+-----+------------+------------------+--------------+----------+-------------+----------+----------+-----+--------------+-----------------------------------+
| 21  | hpd_top    | GDS, signoff     | 1            | -1.109   | -8.61       | -0.505   | 0        |     | 6,787,227    | top_clock_tree.rst                |
+-----+------------+------------------+--------------+----------+-------------+----------+----------+-----+--------------+-----------------------------------+
| 22  | hpd_part   | ECO trial on     | 1            | -0.163   |             | -0.140   |          | 0   |              | partition_routing.rst             |
|     |            | run 20           |              |          |             |          |          |     |              |                                   |
+-----+------------+------------------+--------------+----------+-------------+----------+----------+-----+--------------+-----------------------------------+
| 23  | hpd_part   | ECO stage, final | 1            |          |             |          |          | 0   |              | partition_routing.rst             |
|     |            | stopped          |              |          |             |          |          |     |              |                                   |
+-----+------------+------------------+--------------+----------+-------------+----------+----------+-----+--------------+-----------------------------------+
| 24  | hpd_part   | ECO, GDS,        | 1            | -0.704   | -2.55       | -0.069   | 0        | 29k | 832,467      | partition_routing.rst             |
|     |            | signoff          |              |          |             |          |          |     |              |                                   |
+-----+------------+------------------+--------------+----------+-------------+----------+----------+-----+--------------+-----------------------------------+
| 25  | hpd_top    | ECO, GDS, partial| 1            | -0.909   | -4.81       | -0.384   | 0        |     | 6,786,900    | top_clock_tree.rst                |
|     |            | signoff          |              |          |             |          |          |     |              |                                   |
+-----+------------+------------------+--------------+----------+-------------+----------+----------+-----+--------------+-----------------------------------+
| 26  | hpd_part   | ECO rounds, GDS, | 1            | +0.191   | 0           | +0.071   | 0        | 0   | 831,027      | partition_routing.rst             |
|     |            | signoff          |              |          |             |          |          |     |              |                                   |
+-----+------------+------------------+--------------+----------+-------------+----------+----------+-----+--------------+-----------------------------------+
| 27  | hpd_top    | ECO rounds, GDS, | 1            | -0.014   | -0.014      | met      | 0        |     | cells 165,020| top_clock_tree.rst                |
|     |            | partial signoff  |              |          |             |          |          |     |              |                                   |
+-----+------------+------------------+--------------+----------+-------------+----------+----------+-----+--------------+-----------------------------------+
| 28  | hpd_part   | ECO rounds, GDS, | 1            | +0.196   | 0           | +0.071   | 0        | 0   | 829,987      | partition_routing.rst             |
|     |            | signoff          |              |          |             |          |          |     |              |                                   |
+-----+------------+------------------+--------------+----------+-------------+----------+----------+-----+--------------+-----------------------------------+
| 29  | hpd_top    | ECO, stopped     | 1            | n/a      |             | n/a      | 0        |     |              | top_clock_tree.rst                |
|     |            |                  |              |          |             |          |          |     |              |                                   |
+-----+------------+------------------+--------------+----------+-------------+----------+----------+-----+--------------+-----------------------------------+
| 30  | hpd_top    | ECO rounds, GDS, | 1            | +0.070   |             | +0.076   | 0        |     |              | top_clock_tree.rst                |
|     |            | partial signoff  |              |          |             |          |          |     |              |                                   |
+-----+------------+------------------+--------------+----------+-------------+----------+----------+-----+--------------+-----------------------------------+
| 31  | hpd_part   | ECO rounds, GDS, | 1            | +0.022   | 0           | +0.071   | 0        | 0   | 830,136      | partition_routing.rst             |
|     |            | signoff          |              |          |             |          |          |     |              |                                   |
+-----+------------+------------------+--------------+----------+-------------+----------+----------+-----+--------------+-----------------------------------+
| 31  | hpd_top    | ECO rounds, GDS, | 1            | -0.272   | -0.950      | +0.074   | 0        | 1   | cells 167,940| top_clock_tree.rst                |
|     |            | full signoff     |              |          |             |          |          |     |              |                                   |
+-----+------------+------------------+--------------+----------+-------------+----------+----------+-----+--------------+-----------------------------------+
| 32  | hpd_part   | ECO rounds, GDS, | 1            | +0.163   | 0           | +0.072   | 0        | 0   | 830,156      | partition_routing.rst             |
|     |            | signoff          |              |          |             |          |          |     |              |                                   |
+-----+------------+------------------+--------------+----------+-------------+----------+----------+-----+--------------+-----------------------------------+
| 33  | hpd_top    | ECO rounds, GDS, | 1            | -0.006   | -0.006      | +0.072   | 0        | 0   | cells 167,950| top_clock_tree.rst                |
|     |            | signoff          |              |          |             |          |          |     |              |                                   |
+-----+------------+------------------+--------------+----------+-------------+----------+----------+-----+--------------+-----------------------------------+
| 34  | hpd_top    | ECO trial on     | 1            | -0.131   |             | +0.055   |          |     |              | top_clock_tree.rst                |
|     |            | run 33           |              |          |             |          |          |     |              |                                   |
+-----+------------+------------------+--------------+----------+-------------+----------+----------+-----+--------------+-----------------------------------+
| 35  | hpd_part   | ECO rounds, GDS, | 1            | +0.199   | 0           | +0.072   | 0        | 0   | 830,159      | partition_routing.rst             |
|     |            | signoff          |              |          |             |          |          |     |              |                                   |
+-----+------------+------------------+--------------+----------+-------------+----------+----------+-----+--------------+-----------------------------------+
| 35  | hpd_top    | ECO rounds, GDS, | 1            | +0.126   | 0           | +0.004   | 0        | 0   | cells 167,810| top_clock_tree.rst                |
|     |            | signoff          |              |          |             |          |          |     |              |                                   |
+-----+------------+------------------+--------------+----------+-------------+----------+----------+-----+--------------+-----------------------------------+
| 36  | hpd_part   | ECO rounds, GDS, | 1            | -0.260   |             | +0.049   | 0        | 0   | cells        | partition_clock_tree.rst,         |
|     |            | signoff          |              |          |             |          |          |     | 482,160      | eco_modes.rst                     |
+-----+------------+------------------+--------------+----------+-------------+----------+----------+-----+--------------+-----------------------------------+
| 36  | hpd_top    | ECO round 1      | 1            | -12.325  |             |          |          |     |              | eco_modes.rst                     |
|     |            | (stopped, signal |              |          |             |          |          |     |              |                                   |
|     |            | 11)              |              |          |             |          |          |     |              |                                   |
+-----+------------+------------------+--------------+----------+-------------+----------+----------+-----+--------------+-----------------------------------+
| 37  | hpd_part   | ECO rounds, GDS, | 1            | -0.097   | -0.097      | +0.047   | 0        | 0   | cells        | partition_clock_tree.rst          |
|     |            | signoff          |              |          |             |          |          |     | 489,812      |                                   |
+-----+------------+------------------+--------------+----------+-------------+----------+----------+-----+--------------+-----------------------------------+
| 37  | hpd_top    | ECO rounds, GDS, | 1            | -0.534   |             | +0.101   | 0        | 0   | cells        | flat_against_hierarchical.rst,    |
|     |            | signoff          |              |          |             |          |          |     | 170,372      | eco_modes.rst                     |
+-----+------------+------------------+--------------+----------+-------------+----------+----------+-----+--------------+-----------------------------------+
| 38  | hpd_part   | ECO rounds to 5, | 1            | +0.046   | 0           | +0.051   | 0        | 0   |              | partition_clock_tree.rst          |
|     |            | GDS, signoff     |              |          |             |          |          |     |              |                                   |
+-----+------------+------------------+--------------+----------+-------------+----------+----------+-----+--------------+-----------------------------------+
| 39  | hpd_top    | ECO round 2      | 1            | -0.446   |             | +0.099   |          |     |              | top_setup.rst                     |
|     |            | (stopped)        |              |          |             |          |          |     |              |                                   |
+-----+------------+------------------+--------------+----------+-------------+----------+----------+-----+--------------+-----------------------------------+
| 40  | hpd_top    | route and ECO    | 1            | +0.109   |             | +0.097   |          |     |              | top_setup.rst                     |
|     |            | trial on run 39  |              |          |             |          |          |     |              |                                   |
+-----+------------+------------------+--------------+----------+-------------+----------+----------+-----+--------------+-----------------------------------+
| 41  | hpd_part   | clean make       | 1            | +0.164   | 0           | +0.045   |          | 0   | cells        | release_run41.rst                 |
|     |            | signoff, PASS    |              |          |             |          |          |     | 489,730      |                                   |
+-----+------------+------------------+--------------+----------+-------------+----------+----------+-----+--------------+-----------------------------------+
| 41  | hpd_top    | clean make       | 1            | +0.066   | 0           | +0.099   |          | 0   | cells        | release_run41.rst,                |
|     |            | signoff, PASS    |              |          |             |          |          |     | 168,554      | top_setup.rst                     |
+-----+------------+------------------+--------------+----------+-------------+----------+----------+-----+--------------+-----------------------------------+
| 42  | hpd_part   | route (stopped)  | 1            |          |             |          |          |     |              | release_run41.rst                 |
+-----+------------+------------------+--------------+----------+-------------+----------+----------+-----+--------------+-----------------------------------+
| 43  | hpd_top    | trial: abstract  | 1            | +0.125   |             | +0.097   |          |     |              | antenna_partition_edge.rst        |
|     |            | pin gate areas,  |              |          |             |          |          |     |              |                                   |
|     |            | partial signoff  |              |          |             |          |          |     |              |                                   |
+-----+------------+------------------+--------------+----------+-------------+----------+----------+-----+--------------+-----------------------------------+
| 44  | hpd_top    | abstract with    | 1            | +0.125   | 0           | +0.097   |          | 0   | cells        | antenna_partition_edge.rst        |
|     |            | gate areas in    |              |          |             |          |          |     | 168,520      |                                   |
|     |            | the flow,        |              |          |             |          |          |     |              |                                   |
|     |            | signoff, PASS    |              |          |             |          |          |     |              |                                   |
+-----+------------+------------------+--------------+----------+-------------+----------+----------+-----+--------------+-----------------------------------+
| 45  | hpd_part   | clean make       | 1            | +0.164   | 0           | +0.045   |          | 0   | cells        | release_run45.rst                 |
|     |            | signoff, PASS    |              |          |             |          |          |     | 489,728      |                                   |
+-----+------------+------------------+--------------+----------+-------------+----------+----------+-----+--------------+-----------------------------------+
| 45  | hpd_top    | clean make       | 1            | +0.125   | 0           | +0.097   |          | 0   | cells        | release_run45.rst,                |
|     |            | signoff, PASS    |              |          |             |          |          |     | 168,520      | antenna_partition_edge.rst        |
+-----+------------+------------------+--------------+----------+-------------+----------+----------+-----+--------------+-----------------------------------+
| 46  | hpd_top    | ECO trials on    | 1            | +0.053   | 0           | +0.099   |          | 0   | cells        | eco1.rst                          |
|     | ECO 1      | run 45, sign-off |              |          |             |          |          |     | 170,151      |                                   |
|     |            | FAIL (equiv,     |              |          |             |          |          |     |              |                                   |
|     |            | rtl, gatesim,    |              |          |             |          |          |     |              |                                   |
|     |            | frozen)          |              |          |             |          |          |     |              |                                   |
+-----+------------+------------------+--------------+----------+-------------+----------+----------+-----+--------------+-----------------------------------+
| 47  | hpd_part   | clean make       | 1            | +0.164   | 0           | +0.045   |          | 0   | cells        | eco1.rst                          |
|     |            | signoff, PASS    |              |          |             |          |          |     | 489,728      |                                   |
+-----+------------+------------------+--------------+----------+-------------+----------+----------+-----+--------------+-----------------------------------+
| 47  | hpd_top    | clean make       | 1            | +0.125   | 0           | +0.097   |          | 0   | cells        | eco1.rst                          |
|     |            | signoff, PASS    |              |          |             |          |          |     | 168,520      |                                   |
+-----+------------+------------------+--------------+----------+-------------+----------+----------+-----+--------------+-----------------------------------+
| 47  | hpd_top    | clean make       | 1            | +0.133   | 0           | +0.099   |          | 0   | cells        | eco1.rst                          |
|     | ECO 1      | signoff, PASS    |              |          |             |          |          |     | 170,183      |                                   |
+-----+------------+------------------+--------------+----------+-------------+----------+----------+-----+--------------+-----------------------------------+
| 48  | hpd_part   | clean build,     | 1            | +0.093   | 0           | +0.021   |          | 0   | cells        | release_run48.rst                 |
|     |            | signoff, PASS    |              |          |             |          |          |     | 490,436      |                                   |
+-----+------------+------------------+--------------+----------+-------------+----------+----------+-----+--------------+-----------------------------------+
| 48  | hpd_top    | signoff FAIL     | 1            |          |             |          |          |     |              | release_run48.rst                 |
|     |            | (ir 1.01%)       |              |          |             |          |          |     |              |                                   |
+-----+------------+------------------+--------------+----------+-------------+----------+----------+-----+--------------+-----------------------------------+
| 49  | hpd_top    | grid stage on,   | 1            | +0.107   | 0           | +0.102   |          | 0   | cells        | release_run48.rst                 |
|     |            | signoff, PASS    |              |          |             |          |          |     | 169,291      |                                   |
+-----+------------+------------------+--------------+----------+-------------+----------+----------+-----+--------------+-----------------------------------+
| 50  | hpd_part   | route FAIL       | 1            | -1.737   |             | -0.071   |          |     |              | release_run52.rst                 |
|     |            | (GRT-0116)       |              |          |             |          |          |     |              |                                   |
+-----+------------+------------------+--------------+----------+-------------+----------+----------+-----+--------------+-----------------------------------+
| 51  | hpd_part   | eco FAIL         | 1            | +0.108   |             | -0.134   |          |     |              | release_run52.rst                 |
|     |            | (DRT-0352)       |              |          |             |          |          |     |              |                                   |
+-----+------------+------------------+--------------+----------+-------------+----------+----------+-----+--------------+-----------------------------------+
| 52  | hpd_part   | clean build,     | 1            | +0.138   | 0           | +0.052   |          | 0   | cells        | release_run52.rst                 |
|     |            | signoff, PASS    |              |          |             |          |          |     | 492,403      |                                   |
+-----+------------+------------------+--------------+----------+-------------+----------+----------+-----+--------------+-----------------------------------+
| 52  | hpd_top    | signoff FAIL     | 1            |          |             |          |          |     |              | release_run52.rst                 |
|     |            | (antenna, 3      |              |          |             |          |          |     |              |                                   |
|     |            | nets)            |              |          |             |          |          |     |              |                                   |
+-----+------------+------------------+--------------+----------+-------------+----------+----------+-----+--------------+-----------------------------------+
| 53  | hpd_top    | antenna stage    | 1            | +0.186   | 0           | +0.092   |          | 0   | cells        | release_run52.rst                 |
|     |            | on, signoff,     |              |          |             |          |          |     | 167,112      |                                   |
|     |            | PASS             |              |          |             |          |          |     |              |                                   |
+-----+------------+------------------+--------------+----------+-------------+----------+----------+-----+--------------+-----------------------------------+
| 54  | hpd_top    | route, stopped   | 1            | +0.108   |             | +0.051   |          |     |              | release_run55.rst                 |
|     |            | (539 hold        |              |          |             |          |          |     |              |                                   |
|     |            | buffers)         |              |          |             |          |          |     |              |                                   |
+-----+------------+------------------+--------------+----------+-------------+----------+----------+-----+--------------+-----------------------------------+
| 55  | hpd_part   | ECO again,       | 1            | +0.138   | 0           | +0.052   |          | 0   | cells        | release_run55.rst                 |
|     |            | signoff, PASS    |              |          |             |          |          |     | 492,403      |                                   |
+-----+------------+------------------+--------------+----------+-------------+----------+----------+-----+--------------+-----------------------------------+
| 55  | hpd_top    | clean top,       | 1            | +0.213   | 0           | +0.101   |          | 0   | cells        | release_run55.rst                 |
|     |            | signoff, PASS    |              |          |             |          |          |     | 167,790      |                                   |
+-----+------------+------------------+--------------+----------+-------------+----------+----------+-----+--------------+-----------------------------------+
