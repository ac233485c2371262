TRP release 1.0
===============

Release 1.0 of TRP is to contain two revisions of the block, built from this repository by
``make signoff``. It is not made yet, because the ECO revision has no layout, and these notes give
the state of each part.
The base revision ``trp`` is the frozen RTL in ``rtl/`` taken to GDS by the flow in ``flow/``. The ECO
revision ``trp_eco`` adds the starvation rule of the TRP specification (ECO revision). It is the base
revision's routed database with a functional patch placed and routed into it, and its sources are the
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
     - ``scripts/Makefile.eco``, ``scripts/eco_patch.py``, ``flow/eco_patch*.tcl``, ``flow/eco_route.tcl``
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

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ``trp`` (s10)
     - ``trp_eco``
   * - Verdict
     - SIGNOFF PASS
     - no layout (r22 stopped in detailed routing)
   * - Setup slack at SS / FF, functional mode
     - +21.3 / +205.9 ps
     - +14.0 ps at SS on the global route only
   * - Hold slack at SS / FF, both modes
     - +25.0 / +5.36 ps
     - not run
   * - Utilization, die
     - 52.43%, 38,566 um2
     - not run
   * - ``gpu_clk`` insertion and skew at SS
     - 301.4 and 69.2 ps
     - not run
   * - Testbench, coverage, mutants
     - 12 runs pass, 100% lines and branches, 30/30 and 20/20
     - 12 runs pass, 100% lines and branches, 30/30 and 20/20


What was not run
----------------

* ``make signoff`` as one command from a clean checkout. It now builds both revisions and takes
  about three hours on 8 threads by the stage logs of r21 and r22 (the base flow about 95 minutes with
  its hold ECO, the ECO stage about an hour, each sign-off run 15 minutes).
* The ECO revision's detailed route to the end, its finishing steps, its sign-off run with the
  ``[frozen]`` table of ``signoff/trp_eco.toml``, its own checks, including the scan shift through its
  chains, and its views.
* ``signoff run --release`` on either revision, which waits for both to pass.
* The Murphi models (``make model``), which are outside CI, were not run again for this state.

