Murphi models on both revisions
===============================

Run ``m01`` checks the two Murphi models again on the current state. The transfer model covers one
pipe from the hidden-surface unit to the quad FIFO, and the pipeline model covers the splitter and
the bin table. The ECO revision ``trp_eco`` changes only the pipeline model, which gains the
starvation close. Its transfer model is the base file unchanged.

Both revisions were run with the repository's own script, unchanged. It compiles each verifier with
``cc -O2 -mcx16``, runs it on four threads and stops it after 300 s. You can repeat the runs from the top of
the checkout::

   make model                      # base revision, logs in build/model
   make model-eco                  # ECO revision, logs in build/eco/tree/build/model

``make model-eco`` makes the ECO tree again and runs the tree's own copy of the script, which takes
its working folder from its own place, so the ECO run writes below the ECO tree and leaves the base
logs alone. The run recorded here called the tree's script directly after ``make eco-tree``, which
is what the target does.

Results
-------

Every run passed well inside the limit. The states and rules fired equal the figures in Protocol
models (section Results) for both revisions. The ECO pipeline model took 165 s, against 180 s there,
and the base pipeline model took 112 s, against 116 s.

.. list-table:: Model runs
   :header-rows: 1

   * - Model
     - Revision
     - States
     - Rules fired
     - Time (s)
     - Verdict
   * - ``transfer.m``
     - ``trp``
     - 12,828
     - 82,854
     - 0
     - no error
   * - ``pipeline.m``
     - ``trp``
     - 3,176,512
     - 17,946,102
     - 112
     - no error
   * - ``transfer.m``
     - ``trp_eco``
     - 12,828
     - 82,854
     - 1
     - no error
   * - ``pipeline.m``
     - ``trp_eco``
     - 3,191,260
     - 18,246,688
     - 165
     - no error

The closing lines of each verifier, in the order of the table::

   Status:
           No error found.
   State Space Explored:
           12828 states, 82854 rules fired in 0s.

   Status:
           No error found.
   State Space Explored:
           3176512 states, 17946102 rules fired in 112s.

   Status:
           No error found.
   State Space Explored:
           12828 states, 82854 rules fired in 1s.

   Status:
           No error found.
   State Space Explored:
           3191260 states, 18246688 rules fired in 165s.

Both script runs ended with ``2 passed, 0 failed`` and exit status 0. The base run took 120 s and
the ECO run 172 s of wall time, with translation and compilation included.

Not run
-------

The two copies of the ECO pipeline model with three slots (thresholds of two quads and of one quad)
were not run again, so their figures in Protocol models (section Results) still come from the
earlier run. The altered copies that show each check failing once were not run on either revision.
The Python reference model is not part of ``make model`` and was not run here.
