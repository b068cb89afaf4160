Release notes, 1.0
==================

Release 1.0 of Jannu-BPU is the TAGE branch predictor ``bpu`` with its bank
partition ``bpu_bank``, signed off at both levels in ASAP7 at 850 MHz. It is
tag ``v1.0`` of the repository. The layouts are those of bank run R7 and top
run 16, and the whole sign-off of each level passed with the release bars.
``make signoff`` from a clean checkout of the release rebuilt both layouts
from the committed files and passed (``runs/release.rst``).

Contents
--------

.. list-table::
   :header-rows: 1

   * - Item
     - Where
   * - RTL, frozen at commit 44f51f5
     - ``rtl/``, ``design.json``, ``designs/bpu_bank.json``
   * - Specification, interface guide, review findings
     - ``doc/specification.rst``, ``doc/interface.rst``,
       ``doc/design_review.rst``
   * - Testbenches and reference model
     - ``tb/``, ``model/``, ``tests/cases/``
   * - Constraints of modes ``func`` and ``shift``
     - ``constraints/``
   * - Layout flows of both levels
     - ``flow/bpu_bank/``, ``flow/bpu/``, ``tools/``
   * - Sensor views, written from the specification's figures
     - ``views/``, ``scripts/sensor_views.py``
   * - Sign-off configurations and the specification's limits
     - ``signoff/``
   * - Faults of the review's findings
     - ``tests/faults/``, ``[[fault]]`` in ``signoff/*.toml``
   * - Hand-off views (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF,
       constraints, manifest), built by ``make handoff``
     - ``build/handoff/``, not committed
   * - Integration guide for the chip team
     - ``doc/integration.rst``
   * - Run records
     - ``runs/``

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Specification
     - Release 1.0
     - Run
   * - setup at SS
     - 1.176 ns, 35 ps uncertainty
     - bank +183.5 ps, top +52.6 ps, flat +100.9 ps
     - bank S7, top run 16, ``make flat-timing``
   * - hold at every corner
     - 8 ps uncertainty
     - bank +7.6 ps, top +8.7 ps, flat +8.7 ps
     - bank S7, top run 16, ``make flat-timing``
   * - flat port paths, func and shift, SS and FF
     - no negative slack
     - ``axi_phase`` out +19.6 ps, ``axi_rst_n`` in +38.9 ps (func, SS)
     - ``make flat-timing``
   * - prediction rate, latency, landing
     - 1 a cycle, 7 cycles, 128 cycles
     - 1.0, 7, 47
     - bench run workload
   * - outline
     - bank 13,800 to 14,150 um2, top at most 173,900 um2
     - 14,079 um2, 172,996 um2 (588.384 x 294.030 um)
     - bank S7, top run 16
   * - static drop
     - bank 0.5%, top 2.0%
     - 0.25%, 1.35%
     - bank S7, top run 16
   * - sensor drop at its M4 pins
     - 1% (0.7% mesh, 0.3% stack)
     - 0.105% VDD, 0.090% VSS (estimate)
     - ``make sensor-check``, own analysis
   * - SLVT share
     - 28%
     - chip 2.1%
     - ``make check-vt``
   * - power at the workload
     - none given
     - 269.1 mW, of which 32.6 mW a bank (estimate)
     - top run 16, bank S7
   * - mutants caught, own bench (release bars)
     - 85% all, 70% control
     - top 29 of 30 and 19 of 20, bank 29 of 30 and 19 of 20
     - release runs
   * - faults of the review's findings
     - each caught
     - 13 caught, R7, R8 and C3 have none
     - release runs
   * - size
     - about 206,000 cells, 56 SRAMs
     - 111,013 logic cells, 56 SRAMs
     - top run 16

Known weaknesses
----------------

* The sign-off's drop maps hold no node on the sensor's M4 pins. The sensor's
  1% is judged on the project's own static drop analysis, read from IR heat
  maps in 0.48 um bins, and ``signoff/pending`` keeps the item open with a
  ``tool:`` reason.
* A core reset of a single cycle can let one prediction of no request leave
  the top, with its request fields zero. The specification states it, and the
  core must ignore it or hold ``rst_n`` low for two cycles.
* Every path through an SRAM rests on the kit's typical-only views with a 10%
  derate, and every sensor figure on the project's own views of the sensor.
  Both are estimates.
* The design has 111,013 logic cells and 56 SRAMs at ``FILL_DEPTH`` 6, about
  half the estimate of 206,000 cells. It was neither padded nor cut.
* The global history stores 140 of its 256 bits, since no component reads
  more.
* The mutant of the initialization's row order survives at the top, since
  the specification states no order. With the release bars the sign-off
  counts only each level's own bench, the top bench, so three more mutants
  survive there that only the clock probe and the bank bench catch (top 29
  of 30, bank 29 of 30).
* The hand-off's bank abstract keeps obstructions over 313 of its own M5 pin
  shapes, since the top was routed against it. The delivered constraints
  source the sign-off's port-budget helper, and the top's Liberty leaves out
  the multicycle on ``scan_en``.

Not checked
-----------

* The DRC windows that no draw reached: 27 of the bank's 156 and 580 of the
  top's 1,770 (``runs/drc_coverage.rst``).
* Review findings R7, R8 and C3 have no fault that a run catches
  (``doc/design_review.rst``).
* The sign-off's lock check runs only in the work tree, where the locked
  limits lie beside the project. It printed N/A in the clean clone.
* Crosstalk is not timed, and power is static at the workload's activity
  from a run without cell delays, so glitch power is left out.
