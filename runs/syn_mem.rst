==============================================
Run syn-mem: registers instead of memories
==============================================

.. sectnum::

Run
===

Run route-1 failed sign-off's comparison of the final netlist with the RTL
(check ``rtl``). Its list of points named the request queues' burst counters,
the scheduler's bundle fields, the tag tracker and the requestor response
flags:

.. code-block:: text

   differs registers u_channel0.u_frontend.take_burst[0]
   differs registers u_channel0.u_scheduler.bundle_burst[0]
   unmatched registers ...            (1,588 lines)

The synthesized netlist named the eight 3-bit words of ``take_burst`` as
``take_burst[0][0]`` to ``take_burst[0][11]`` and ``take_burst[1][0]`` to
``take_burst[1][11]``. Yosys had inferred a memory from each unpacked array
and widened its words (``OPT_MEM_WIDEN``) before mapping them to flops, so
that the netlist's register names no longer followed the RTL's words.

The slang front end was given ``--no-implicit-memories`` (``SYNTH_SLANG_ARGS``),
so that unpacked arrays stay registers, and the flow was run from synthesis in
a second work area (``build/flow6``). Its placed database was then compared:

.. code-block:: text

   signoff run <copy of the configuration> --only rtl,equiv,structure -j 3
   PASS  structure    7 of 7 items passed, 20 s
   PASS  equiv        6 of 6 items passed, 27 s
   PASS  rtl          7 of 7 items passed, 278 s
         note: not a full proof: 397 of 33181 compare points rest on 20000 random cycles

Result
======

The setting stays. The synthesized netlist has 58,071 cells against 56,522,
2.7% more, because the read multiplexers of the arrays are no longer shared
by a memory's read port. The comparison rests on random cycles for 397
points, among them the read path's error events, which the note of the check
names.
