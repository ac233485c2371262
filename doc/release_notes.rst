TRP release 1.0
===============

Release 1.0 of TRP is to contain two revisions of the block, built from this repository by
``make signoff``. It is not made yet, because the ECO revision is not signed off, and these notes
give the state of each part.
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
     - ``scripts/Makefile.eco``, ``scripts/eco_patch.py``, ``flow/eco_patch*.tcl``, and the base flow's
       hold ECO (``flow/eco_hold.tcl``, ``flow/eco_apply.tcl``, ``flow/eco_route.tcl``)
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

The ECO revision ``trp_eco`` is not signed off. Run s14 (``make eco-cases``, ``signoff run
signoff/trp_eco.toml --record``, ``make own-checks`` and ``make eco-clock-report`` on the layout
r26) gives SIGNOFF OPEN with 28 checks passed, and its own checks pass. The one open item stands in
``signoff/pending``:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Check
     - Figure and cause (s14)
   * - goals
     - utilization 52.71% (51.5 to 52.5). The patch adds 2,006 gates, 28 flops and 66 delay
       buffers and removes 921 cells. In pipe 0 it builds part of the close word mux again, because
       the base has no net of the old select's function to cut at. An area mapping of the patch,
       tried as a probe and not in the flow, would reach only about 52.62%.

Hold at FF is +4.0 ps in ``trp_eco``, under the requested 5 ps, on a write-data pin of pipe 1's queue
macro. The hold ECO after the route would have swapped a clock gate copy there, which the frozen
clock tree does not allow. Runs s11 to s13 failed on a wiring fault of the patch in pipe 0, on clock
gate swaps, on clock-pin slew and on the scan enable slew of the new flops, each mended in the next
layout (``runs/``).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ``trp`` (s10)
     - ``trp_eco`` (s14)
   * - Verdict
     - SIGNOFF PASS
     - SIGNOFF OPEN, 28 passed
   * - Setup slack at SS / FF, functional mode
     - +21.3 / +205.9 ps
     - +18.6 / +204.8 ps
   * - Hold slack at SS / FF, both modes
     - +25.0 / +5.36 ps
     - +23.9 / +4.0 ps
   * - Utilization, die
     - 52.43%, 38,566 um2
     - 52.71%, 38,566 um2
   * - ``gpu_clk`` insertion and skew at SS
     - 301.4 and 69.2 ps
     - 302.3 and 69.3 ps
   * - Clock-pin slew at TT
     - 43.2 ps
     - 45.7 ps
   * - Power and static drop
     - 75.4 mW, 0.73%
     - 75.5 mW, 0.73%
   * - Testbench, coverage, mutants
     - 12 runs pass, 100% lines and branches, 30/30 and 20/20
     - 12 runs pass on the RTL and on both netlists, 100% lines and branches, 30/30 and 20/20


What was run and what was not
-----------------------------

* ``make signoff`` from a clean checkout ran once (s15, commit 2777b1f). It rebuilt both revisions
  to the same figures as s10 and s13, with SIGNOFF PASS for ``trp``. It ran before the leaf choice
  of r26, so the ECO revision of s14 has not been rebuilt from a clean checkout.
* The ECO revision's views were written from r26 (``make views VIEWS_REVISION=trp_eco``) and
  passed ``scripts/check_views.py``.
* ``signoff run --release`` was run on neither revision, because it waits for both to pass.
* The Murphi models (``make model``), which are outside CI, were not run again for this state.
