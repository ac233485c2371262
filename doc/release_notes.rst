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

The ECO revision ``trp_eco`` is not signed off. Run s11 (``signoff run signoff/trp_eco.toml --record``,
``make own-checks`` and ``make eco-clock-report`` on the layout r23) gives SIGNOFF FAIL with 21
checks passed. Its own checks pass. Each failure stands in ``signoff/pending``:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Check
     - Figure and cause (s11)
   * - equiv, gatesim, rtl
     - the 14 new registers of pipe 0 differ from the synthesized ECO netlist, and pipe 0 closes a
       warp too early on the final netlist; the patch is proved on the synthesis netlist only, and
       one of its inputs in pipe 0 was mapped onto a scan-path buffer that the stitching moves (the
       mapping is mended, and the layout is not yet rebuilt with it)
   * - power, ir
     - no activity, because the workload run fails on that fault
   * - frozen (clock tree)
     - the hold ECO swapped three clock gate copies to LVT, same footprint, place and sinks
   * - clocks
     - clock-pin slew 63.4 ps at TT (at most 60) on a leaf that took five new flops
   * - goals
     - utilization 52.70% (51.5 to 52.5)

Run s12 on the layout r24, rebuilt with the mended patch, passes ``equiv`` and ``rtl`` and fails on
one clock gate swap, clock-pin slew (60.2 ps), slew at SS on scan enable pins of pipe 0's new flops
(0.324 ns against 0.32) and utilization (``runs/s12_eco_signoff.rst``). The table gives s11.

Hold at FF is +2.1 ps in ``trp_eco``, under the requested 5 ps, because the ECO revision applies the
hold ECO's gate swaps but not its delay buffers, which stopped the router (r23). Setup is +18.7 ps at
SS, and routing, DRC and LVS are clean.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ``trp`` (s10)
     - ``trp_eco`` (s11)
   * - Verdict
     - SIGNOFF PASS
     - SIGNOFF FAIL, 21 passed
   * - Setup slack at SS / FF, functional mode
     - +21.3 / +205.9 ps
     - +18.7 / +206.7 ps
   * - Hold slack at SS / FF, both modes
     - +25.0 / +5.36 ps
     - +22.1 / +2.1 ps
   * - Utilization, die
     - 52.43%, 38,566 um2
     - 52.70%, 38,566 um2
   * - ``gpu_clk`` insertion and skew at SS
     - 301.4 and 69.2 ps
     - 303.1 and 69.8 ps
   * - Testbench, coverage, mutants
     - 12 runs pass, 100% lines and branches, 30/30 and 20/20
     - 12 runs pass on the RTL, 100% lines and branches, 30/30 and 20/20; 11 of 12 fail on the
       final netlist


What was not run
----------------

* ``make signoff`` as one command from a clean checkout. It builds both revisions and takes about
  three and a half hours on 8 threads by the stage logs of r21 and r23. The stamps of r23's stages
  were written from the scripts as committed after parts of those stages ran outside make
  (``runs/r23_eco_full_route.rst``).
* The ECO revision's views, and ``signoff run --release`` on either revision, which waits for both to
  pass.
* The Murphi models (``make model``), which are outside CI, were not run again for this state.
