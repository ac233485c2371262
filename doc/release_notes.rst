TRP release 1.0
===============

Release 1.0 of TRP is to contain two revisions of the block, built from this repository by
``make signoff``. It is not made yet, because one own check fails on the ECO revision and the
clean-checkout ``make signoff`` of this state has not run, and these notes give the state of each
part.
The base revision ``trp`` is the frozen RTL in ``rtl/`` taken to GDS by the flow in ``flow/``. The ECO
revision ``trp_eco`` adds the starvation rule of the TRP specification (ECO revision). It is the base
revision's routed database with a functional patch placed into it and every signal net routed again, and its sources are the
frozen ones with the patches in ``eco/`` applied (``make eco-tree``).

Contents
--------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Where
   * - RTL, base revision
     - ``rtl/``, frozen
   * - RTL, testbench, reference model and pipeline model changes of the ECO revision
     - ``eco/*.patch``, applied to a copy in ``build/eco/tree``
   * - Constraints by mode
     - ``constraints/trp_func.sdc``, ``constraints/trp_shift.sdc``, and the flow's ``constraints/trp_flow.sdc``
   * - Flow, from synthesis to GDS, with the hold ECO
     - ``flow/``
   * - Functional ECO stage on the routed base database
     - ``scripts/Makefile.eco``, ``scripts/eco_patch.py``, ``scripts/eco_remap.py``, ``flow/eco_patch*.tcl``,
       ``flow/eco_setup.tcl``, and the base flow's hold ECO (``flow/eco_hold.tcl``, ``flow/eco_apply.tcl``,
       ``flow/eco_route.tcl``)
   * - Sign-off configuration
     - ``signoff/trp.toml``, ``signoff/trp_eco.toml``, ``signoff/trp_shared.toml`` and the locked limits
   * - Own checks
     - scan shift through every chain, four-state outputs after reset, SLVT share, ECO room,
       ``gpu_clk`` insertion delay and skew (``make own-checks``)
   * - Hand-off views
     - ``make views VIEWS_REVISION=trp`` or ``trp_eco``, described in the TRP integration guide
   * - Run records
     - ``runs/``

Sign-off
--------

The base revision ``trp`` is signed off. Run s10 (``signoff run signoff/trp.toml --record`` and
``make own-checks`` on the layout r21, which ``make`` built stage by stage from the committed flow)
gives SIGNOFF PASS with 28 checks passed, and every own check passes.

The ECO revision ``trp_eco`` is not signed off. Run s17 (``signoff run signoff/trp_eco.toml
--record``, ``make own-checks`` and ``make eco-clock-report`` on the layout r30, which ``make`` built
stage by stage except its patch stage, run by hand with the committed script) gives SIGNOFF PASS with
29 checks passed, and ``signoff run --release`` passes on both revisions. One own check fails and
stands in ``signoff/pending``:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Check
     - Figure and cause (s17)
   * - ``x_after_reset``
     - ``warp0_valid`` is unknown from 60 ns, 20 ns after both resets are released, in the four-state
       simulation of the final netlist. It passed on r26, whose patch was not mapped again for area
       and whose base cells kept their sizes. ``equiv`` proves the netlist equal to the RTL in two
       states. The area-mapped choice logic of pipe 0 reads ``entry_fill[0][0]``, a flop without
       reset, with no reset term ahead of it, so the unknown reaches ``starve_pick[0]`` at 58 ns.

The utilization goal, the only miss of s14 (52.71%), is met at 52.4988%. The patch's gates are mapped
again for area, and base cells with setup slack are sized down where they stand, with the drivers
that this leaves with a slow slew sized up again, as the TRP specification (ECO revision) describes.
Hold at FF is +4.5 ps in ``trp_eco``, under the requested 5 ps, on a write-data pin of pipe 0's queue
macro, where the hold ECO after the route would add a delay buffer that the ECO revision does not
apply. Runs s11 to s16 failed on a wiring fault of the patch in pipe 0, on clock gate swaps, on
clock-pin slew, on the scan enable slew of the new flops, on utilization and on the slew that the
first area recovery left, each mended in the next layout (``runs/``).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ``trp`` (s10)
     - ``trp_eco`` (s17)
   * - Verdict
     - SIGNOFF PASS
     - SIGNOFF PASS, 29 passed (own check ``x_after_reset`` fails)
   * - Setup slack at SS / FF, functional mode
     - +21.3 / +205.9 ps
     - +10.9 / +205.2 ps
   * - Hold slack at SS / FF, both modes
     - +25.0 / +5.36 ps
     - +24.7 / +4.5 ps
   * - Utilization, die
     - 52.43%, 38,566 um2
     - 52.499%, 38,566 um2
   * - ``gpu_clk`` insertion and skew at SS
     - 301.4 and 69.2 ps
     - 304.4 and 70.4 ps
   * - Clock-pin slew at TT
     - 43.2 ps
     - 43.6 ps
   * - Power and static drop
     - 75.4 mW, 0.73%
     - 75.4 mW, 0.73%
   * - Testbench, coverage, mutants
     - 12 runs pass, 100% lines and branches, 30/30 and 20/20
     - 12 runs pass on the RTL and on both netlists, 100% lines and branches, 30/30 and 20/20


What was run and what was not
-----------------------------

* ``make signoff`` from a clean checkout ran once (s15, commit 2777b1f). It rebuilt both revisions
  to the same figures as s10 and s13, with SIGNOFF PASS for ``trp``. It ran before the leaf choice
  of r26 and the area steps of r30, so the ECO revision of s17 has not been rebuilt from a clean
  checkout.
* ``signoff run --release`` passed on ``trp`` (layout r21) and on ``trp_eco`` (layout r30), on the
  stage-by-stage builds (s17).
* The ECO revision's views were written from r30 (``make views VIEWS_REVISION=trp_eco``), and
  ``scripts/check_views.py`` failed on them. In the hold view ``trp_eco_FF_min.lib``, the flat
  clock-to-output of ``scan_out[0]`` (278.64 ps at 3.0 fF) lies above the FF view's 267.75 ps. The
  views of r26 passed the same check. The cause was not traced, so the ECO revision's views are
  for trial only.
* The Murphi models (``make model``), which are outside CI, were not run again for this state.
