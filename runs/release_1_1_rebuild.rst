Release 1.1 rebuilt from its commit
===================================

``make release-1.1`` was run once from the main tree at 5ab130f, from 23:55
to 02:14. It extracted commit b88987b (release 1.1) into
``build/release_1.1`` and ran that commit's own ``make signoff`` there in a
clean environment: every 1.0 stage, 1.0's sign-off and own checks beside the
1.1 ECO, and then 1.1's sign-off and own checks. It then compared every figure
of both sign-off reports with the rows of b88987b's ``runs/signoff.csv``.

.. code-block:: text

   SIGNOFF OPEN craterlet (not signed off): 27 passed; open: routing; not applicable: lock, frozen, rebuilt, levels, faults, record
   SIGNOFF OPEN craterlet_eco1 (not signed off): 28 passed; open: routing; not applicable: lock, rebuilt, levels, faults, record
   32 figures compared, 0 failed

The open item is the routing check's tool row at each level, as in the
release 1.1 run. Two checks read differently there. ``lock`` is not applicable
because the extracted commit has no lock beside it. ``record`` is not
applicable because that run wrote its figures rather than comparing them, so
``scripts/release_compare.py`` compares them instead (setup 0.135316 and
0.135466 ns, hold 0.106136 and 0.106106 ns, power 57.5361 and 57.5373 mW, 10,234
and 10,741 synthesized cells, all equal to the records). Every own check
passed at both levels.

The final databases and the 1.1 final netlist are byte for byte those of the
release 1.1 run, so the power baseline (runs/power_baseline.rst) measured the
same layout that ``make power-baseline`` reads from this rebuild.

Before the run, ``scripts/release_compare.py`` was given a record with one
setup slack changed in its last digit and failed on that row with exit 1.
``make release-1.0`` was not run. The 1.1 commit's ``make signoff`` builds
release 1.0's design first, from the same RTL and scripts, and those figures
are the ``craterlet`` rows above.
