==============================================================
Runs rel-5 and rel-5b: layouts of the register port crossing fix
==============================================================

.. sectnum::

Run rel-5
=========

``make signoff`` was started at commit 0775f3b on an empty build folder. The
testbench commits that followed change no input of the flow. The parts and their
results are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 24 12 64

   * - Part
     - Time
     - Result
   * - base to the clock tree
     - 741 s
     - built
   * - own checks
     - 140 s
     - passed
   * - base flow
     - 3,028 s
     - stopped in the first ECO round (DRT-1231)
   * - narrow flow
     - 5,815 s
     - built to the ECO's second round (run narrow-r4)
   * - narrow views
     - 207 s
     - written
   * - every other part
     - none
     - not run, because the base flow had failed

The base's first ECO round inserted 60 hold buffers, 9 slew buffers and one
setup buffer, and the detailed router then stopped on a flop that the repair had
not touched:

.. code-block:: text

   [ERROR DRT-1231] Pin u_read_return.rsp_data\[223\]$_DFFE_PP_/SE does not have access point
   Error: eco.tcl, 238 DRT-1231

ECO retry
=========

``eco.tcl`` now keeps the router's output, removes the wires of the net of each
pin that DRT-1231 names and runs the router again in the same session, at most
three times (commit 5a16b48). ``make -f flow/flow.mk eco`` then ran both rounds
of the base's ECO again (run route-8): 1,209 s for the first round and 626 s for
the second. In the first round the router's second run removed the wires of
``net12515`` and routed, but it started with the 145 markers of the stopped run
and ended its 64 iterations with the same 145 (69 shorts, 57 end-of-line
keep-outs, 9 metal spacings and others). The second round, in a session of its
own, rerouted no net, and its router ended with 0 markers on the same layout.
The markers were not traced. The narrow revision's ECO met no such error.

The timing of each block in the flow, with the extraction of its routed layout,
is given in the following table, in ps at SS for setup and FF for hold.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Stage
     - base setup
     - base hold
     - narrow setup
     - narrow hold
   * - routed, before the ECO
     - -24.18 (9)
     - -10.29 (60)
     - -17.44 (50)
     - -1.60 (17)
   * - after the first round
     - +7.01
     - +2.01
     - +7.70
     - +2.11
   * - after the second round
     - +7.07
     - +1.34
     - +7.28
     - +2.26

The figures in brackets are the endpoints that the repair found missing.

Run rel-5b
==========

The views of both layouts were written by ``make -f flow/flow.mk write-views``
and by the narrow views part of rel-5, copied into ``views/`` (``make
views-commit``), and ``make signoff`` was started again on the tree of commit
5a16b48. It kept every flow stage by its input hashes and wrote the views again,
equal to those committed. Its parts and results are given in the following
table.

.. list-table::
   :header-rows: 1
   :widths: 24 12 64

   * - Part
     - Time
     - Result
   * - both flows
     - 0 s
     - every stage kept
   * - own checks
     - 131 s
     - passed
   * - base views, narrow views
     - 183 s, 192 s
     - written, equal to those committed
   * - own checks of the base
     - 146 s
     - passed, the utilization of 51.1% printed as open
   * - own checks of the narrow revision
     - 147 s
     - passed: kept pins, floorplan (55.6% placed), scan shift
   * - timing models
     - 283 s
     - passed for both revisions, and the self-test
   * - sign-off, base
     - 5,048 s
     - SIGNOFF PASS, 29 checks
   * - sign-off, narrow
     - 5,389 s
     - SIGNOFF PASS, 30 checks with ``frozen``

The whole command took 5,582 s and ended "every part passed". The sign-off
figures of both levels against those of rel-4b and rel-4n are given in the
following table, at SS unless a corner is named.

.. list-table::
   :header-rows: 1
   :widths: 32 17 17 17 17

   * - Figure
     - base rel-5b
     - base rel-4b
     - narrow rel-5b
     - narrow rel-4n
   * - Setup slack (ps)
     - +7.1
     - +11.8
     - +7.3
     - +1.1
   * - Hold slack (ps)
     - +1.3
     - +2.1
     - +2.3
     - +1.9
   * - Clock latency (ps)
     - 362.7
     - 409.6
     - 365.7
     - 340.6
   * - Register skew (ps)
     - 40.3
     - 49.7
     - 71.9
     - 42.2
   * - Port skew (ps)
     - 17.7
     - 22.3
     - 23.6
     - 20.0
   * - Clock slew at TT (ps)
     - 20.1
     - 21.2
     - 22.3
     - 29.6
   * - IR drop, worst rail
     - 2.46%
     - 2.46%
     - 2.43%
     - 2.43%
   * - Power at TT (mW)
     - 81.1
     - 81.2
     - 81.2
     - 81.1
   * - Placed cells
     - 65,687
     - 66,268
     - 66,009
     - 65,682

The sign-off lines of both levels are in runs/signoff_rel_5b_base.txt and
runs/signoff_rel_5b_narrow.txt, and runs/signoff.csv was written by this run.
The sign-off of each level took over twice as long as in rel-4b, with the
narrow sign-off beside it; which checks took the time was not read.

Not done
========

The setup margins of about 7 ps and the narrow revision's register skew of
71.9 ps were not traced. The base's placed utilization of 51.1% stays in
``signoff/pending``. The release run from a clean checkout was not run.
