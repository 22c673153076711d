=========================================
Run eco-1: repair on the routed block
=========================================

.. sectnum::

Run
===

``make -f flow/flow.mk eco`` took ``6_final.odb`` of run route-2 into the
variant ``eco``. ``eco.tcl`` read the final report's SPEF into both corners and
the SDC against the built tree. Its first timing equalled sign-off's:

.. code-block:: text

   worst slack max -93.29        (sign-off: -0.093294 ns)
   tns max -6495.01              (sign-off: 6.495 ns in all)

Two earlier trials of the script on the layout of run route-1 stopped in the
detailed route with ``checkConnectivity break`` and a crash. The first removed
wires only on nets of new or changed cells, which missed the nets whose loads
went to a clone. The second also removed wires on every net whose pins
changed, and stopped the same way, because ``extract_parasitics`` in the same
session drops the router's patches. The script now reads the SPEF of the final
report instead of extracting.

Repair
======

The repair and the incremental route gave:

.. code-block:: text

   [INFO RSZ-0038] Inserted 9 buffers in 10 nets.          (slew)
   [INFO RSZ-0045] Inserted 26 buffers, 26 to split loads.
   [INFO RSZ-0051] Resized 126 instances: 57 up, 0 up match, 0 down, 69 VT
   [INFO RSZ-0049] Cloned 3 instances.
   worst slack max 0.29
   [INFO FLW-0960] 358 nets rerouted after the repair.
   [INFO DRT-0199]   Number of violations = 0.

Sign-off
========

``signoff run`` on the result was stopped once slack and electrical had
failed, with setup worse than before the ECO:

.. code-block:: text

   fail setup/func/SS: -0.23676 ns ... 128 of 21471 endpoints miss, by 5.233 ns in all
   fail slew/func/SS: 62 pins over; worst _097291_/B1 0.4411 ns (at most 0.32), wire23346/Y 0.4294 ns

The worst path runs through ``wire23346``, a repeater that the slew repair had
made of an ``HB1xp67`` delay cell, because the script freed the HB cells before
the slew and setup repairs. It drives 22.5 fF with 429 ps of slew and 192 ps of
delay. The HB cells are now freed only ahead of the hold repair, and the ECO
was run again (run eco-2).
