Checks of release 1.5 restored
==============================

Two checks of release 1.5 (commit d1c9a7a) ran weaker than the README's
target table and the requirements state. Neither change touches the RTL, the
constraints or a layout.

Bank utilization
----------------

The README's table gives 51% to 53% for the bank's utilization, with ``make
check-floorplan-bank`` as its check, but ``scripts/check_floorplan.py``
accepted 49% to 54%. It had been widened to 3 points below and 2 above 52%
while the bank's core was sized with room for hold buffers, so a bank placed
at 49.5% passed it and continuous integration. The bounds are now 1 point
either side of 52%.

The check had no bad case of its own for utilization. ``make
check-floorplan-cases`` now writes three from the placed bank
(``tests/cases/floorplan_bad/utilization_cases.py``): two that take logic
gates out or place unconnected copies of them on their originals, to 0.5
points outside the new bounds and inside the old ones, and one far below
both. Flops, the buffers and inverters that a scan chain may pass, spare
cells, taps and macros are left as they were, so every other item reads as
on the placed bank. Each case was run through the check with the old bounds
(in a scratch copy of the script) and with the new ones:

.. list-table:: ``utilization`` item of the floorplan check on the placed bank and its cases
   :header-rows: 1

   * - Layout
     - Utilization
     - 49% to 54%
     - 51% to 53%
   * - placed bank (``build/bpu_bank/3_detail_place.def``)
     - 51.3%
     - pass
     - pass
   * - ``utilization_below``: 851 gates taken out
     - 50.5%
     - pass
     - fail
   * - ``utilization_above``: 2,324 gate copies added
     - 53.5%
     - pass
     - fail
   * - ``utilization_far_below``: 3,649 gates taken out
     - 48.0%
     - fail
     - fail

.. code-block:: text

   FAIL  utilization: 50.5% of the core, target 52% (51% to 53%)
   ok: bank utilization_below fails as it should
   FAIL  utilization: 53.5% of the core, target 52% (51% to 53%)
   ok: bank utilization_above fails as it should
   FAIL  utilization: 48.0% of the core, target 52% (51% to 53%)
   ok: bank utilization_far_below fails as it should
   7 passed, 0 failed

The check judges the placed bank only. The routed bank of run B4 reads
51.7% in the flow's final report (``build/bpu_bank/reports/final.rpt``),
which leaves the fill cells out. The floorplan check counts every instance,
fill cells included, and reads 92.4% on the routed DEF, so it is not run
there.

Coverage of release 1.5's RTL
-----------------------------

Continuous integration ran the bench and mutants of release 1.5's patched
RTL but not its coverage, which ran only on release 1.4's RTL at both
levels. The step now runs ``coverage`` too:

.. code-block:: text

   signoff run signoff/bpu_eco.toml --only lock,design,bench,coverage,mutants -j 8
   PASS  coverage     3 of 3 items passed, 46 s
   lines     99.547 % (at least 90), 879 of 883 covered
   branches  99.412 % (at least 90), 338 of 340 covered

The points not covered are the two ``default`` arms in
``bpu_bank_update.sv``, as on release 1.4's RTL (867 of 871 lines and 334 of
336 branches). The held alarm adds 12 lines and 4 branches, all covered.
Note that the bound is the sign-off's 90%, so a bench that stopped reaching
those 16 points would read about 98.2% and still pass. The step lists them
as not covered, and ``make eco-mutants`` catches such a bench, but that
target runs in neither continuous integration nor ``make signoff``.

The step took 6 min 53 s with ``make eco-sources`` before it, and coverage
added 20 s of it. ``.ci/run`` on a clean clone of commit 4a8eef4 with an
empty HOME passed 28 of 28 steps in 20.4 minutes, against 19.0 minutes on
commit 5e406f8 before both changes.
