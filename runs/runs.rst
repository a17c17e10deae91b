.. ------------------------------------------------------------------
.. runs.rst : table of implementation runs
.. ------------------------------------------------------------------

=====================
ITASCA-HPD run table
=====================

Every run that decided something is listed below, failed ones too. Timing is at
the slow corner (1.08 V, 125 C) with 5% OCV derates and 3% setup uncertainty, on
ideal clocks with placement-estimated parasitics. Hold before the clock tree is
not meaningful and is listed only for completeness. Overflow is the global
placer's final density overflow (no global routing has been run yet), and no DRC
has been run, so that column is empty. Area is placed standard cells plus macros.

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
