r29: the receive mend with the egress registers led, stopped
============================================================

Run r29 continued trial t8 (runs/r28_run.rst) in its build folder with a
clean checkout of ``053804b`` on twelve threads. Its stages through placement
are copies of r28's, whose inputs are the same at ``053804b``, and were skipped
by their checksums. It was stopped in the route stage once trial t9 had shown
a shallower tree, and no sign-off ran.

.. code-block:: text

   stage       r28 (s)   r29 (s)   figures
   cts            494       345    regions 1.622 to 3.227 ns at ss before balancing, 2.732 to
                                   3.292 ns after; egress registers 2.725 to 2.732 ns;
                                   setup -0.120 ns on 7 endpoints (S5 into the packer),
                                   hold +0.184 / +0.089 / +0.050 ns
   route     stopped   stopped     after global route, before repair: -0.982 ns on 2,009
                                   endpoints (r28: -0.869 ns on 1,993)

Trial t9 ran the clock-tree stage on r28's placement with trunk groups of up
to 0.36 pF in place of 0.28 pF (three threads, in a build folder of its own):

.. code-block:: text

   5 levels of trunk groups, 1 left for the routes from the pin
   306 sink regions, 53 trunk inverters, 0 parity inverters, core_clk_pin_inverter (clkinv_4) in front of clock_trunk52
   balance round 0: regions 2.086 to 2.833 ns at ss
   balance round 7: regions 2.285 to 2.864 ns at ss
   egress registers       slow       2.279     2.285      2.282        0.006    50
   slow    setup     0.000      0.000        0
   fast    hold     -0.116     -0.116        1      (u_egress.skid_valid)

``3f60875`` takes the larger groups into the flow, and run r30 continues
from t9's build folder, with its clock-tree stage run again on twelve threads
(runs/r30_run.rst).
