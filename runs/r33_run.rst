r33: the receive mend with the egress registers' own region and port path
==========================================================================

Run r33 is a clean checkout of ``3e3f61b`` on twelve threads in
``/var/cache/jojoba/build/r33``, with r30's stages through global placement
copied in and skipped by their checksums (their inputs are the same at
``3e3f61b``). Its checkout was brought to ``6a29e4b`` during the route
stage; that commit changes only the eco stage's script and documents, so no
earlier stage's inputs change. ``make final`` started at 03:18 UTC on
2026-12-25.

.. code-block:: text

   stage       r33 (s)   figures
   synth       (r30's)   38,526 cells
   floorplan   (r30's)
   pdn         (r30's)
   global      (r30's)
   place            99   44 lane capture flops with delay cells, 50 egress registers at drive 4,
                         48 buffers between them and their port buffers removed
   cts             402   regions 2.086 to 2.833 ns at ss before balancing, 2.346 to 2.879 ns
                         after; egress registers 2.340 to 2.346 ns at ss and 1.050 to 1.053
                         ns at ff; setup 0.000 ns at ss, none failing; hold +0.051 ns at ff

Read on the clock-tree database in a session of its own (placement
estimates, slow corner): every egress register's ``Q`` drives only its port
buffer and its buf_2, and the worst egress output is +0.608 ns
(``eg_data[7]``: clock 2.346, clk-to-Q 0.976, port buffer 0.303 ns), where
r32's tree, with the same clock, had the extra buffer on every output. The
worst path from ``eg_ready`` is +0.31 ns (``eg_data[28]``).
