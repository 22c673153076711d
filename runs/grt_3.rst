==============================================
Run grt-3: global route overflow at the tags
==============================================

.. sectnum::

Run
===

The RTL of commit 7f9eda5 was built from synthesis with ``make -f flow/flow.mk
grt``. The placement gave 50.6% utilization in the frozen outline, and the clock
tree stage ended at setup -0.6 ps and hold +13.6 ps (run cts-3, figures in the
record of the first full pass). Global route then stopped after its 30 extra
iterations:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M6              536186        165312           30.83%             3 /  0 / 24
   M7              569226         93589           16.44%             0 /  3 /  7
   Total          4020815       1349942           33.57%             9 /  7 / 69
   [ERROR GRT-0116] Global routing finished with congestion.

Diagnosis
=========

The congestion report has 40 regions. All but three lie between x = 78.7 and
82.7 um and y = 4 and 35 um, over the channel 0 tag macros and at the lower
west corner of the channel 0 way macros. Each is horizontal, with a capacity of
3 to 9 tracks, which is M6 alone because the SRAMs block M2 to M4. The nets are
way read data, tag write data and hold buffers of the SRAM inputs:

.. code-block:: text

   srcs: net:net11465 net:net11412 net:u_channel0.u_metadata_cache.g_way\[0\].u_way.rdata\[134\] ...
   comment: capacity:6 usage:10 overflow:4
   bbox = (80.3700, 26.2200) - (80.9400, 26.7900) on Layer -

The earlier build of the same floorplan (run grt-2) routed without overflow.
This placement carries 1,197 SRAM inputs with hold repair, whose buffers sit in
the pin channels, so that more wires leave the channel's south mouth over the
tags.

Fix
===

The platform reduces every layer's capacity by 25%. M6 and M7, the only free
layers over a macro, are 31% and 16% used over the die, so
``flow/hooks/global_route.tcl`` (``PRE_GLOBAL_ROUTE_TCL``) lowers their
reduction to 10% and keeps 25% on M2 to M5. Only the global route stage and
those after it run again.
