.. ------------------------------------------------------------------
.. idle_power.rst : idle against full-load power at two corners
.. ------------------------------------------------------------------

=====================================
Idle power at the slow corner, run 37
=====================================

The specification's targets hold at the slow corner, and the idle ratio had been
measured at the typical corner only (4.57% in run 35). ``scripts/power_idle.py``
now takes the activity of one gate-level run of each window (the sustained
workload and the idle interval of ``hpd_tb``) and computes standard-cell power at
the slow and the typical corner, each with that corner's Liberty and sign-off
parasitics. The check fails when either corner is over 15%, and the slow figure
is the one stated.

+-----------+-----------------+-----------------+-----------+
| Corner    | Idle            | Full load       | Ratio     |
+===========+=================+=================+===========+
| slow      | 3.48 mW         | 66.89 mW        | 5.20%     |
+-----------+-----------------+-----------------+-----------+
| typical   | 4.14 mW         | 81.78 mW        | 5.06%     |
+-----------+-----------------+-----------------+-----------+

The figures are from run 37 with the platform's cell Liberty. On run 35 with the
kit's Liberty the slow corner gave 4.69% (3.19 mW against 67.99 mW). With the
test case ``tests/cases/power_gates_open.tcl``, which holds every regional and
local gate open, the check failed at both corners (96.29% slow, 96.67% typical,
run 35).

The first own-checks run on run 37 failed before any power was computed: the
platform's Liberty writes the clear pin of sg13g2_sdfrbpq_1 as ``RESET_B'``,
where the kit's writes ``!RESET_B``, and the script's reader took only the second
form. It takes both now.
