r31: the receive mend with the egress registers' own region driver
===================================================================

Three clock-tree trials on r30's placement (``/var/cache/jojoba/build/t10``
to ``t12``, clean clones of ``d39ba86`` with one setting changed, stages
through placement copied from r30 and skipped by their checksums, the tree
on twelve threads for t10 and six for t11 and t12) looked for an egress
clock that meets both the egress outputs and eg_ready (runs/r30_run.rst):

.. code-block:: text

   trial  change                              egress regs (ss)  regions (ss)     setup (ss)  egress outputs
   t9     (3f60875: clkinv_8, lead 0.45)      2.279 to 2.285    2.285 to 2.864   0.000       not among the worst ten
   t10    egress_lead 0.25 (clkbuf_2 added)   2.560 to 2.567    2.486 to 2.864   0.000       0.00 (eg_chan[6])
   t11    egress region driver clkinv_4       2.340 to 2.346    2.346 to 2.879   0.000       not among the worst ten
   t12    egress region driver clkinv_2       2.469 to 2.476    2.476 to 2.865   0.000       +0.02 (eg_status[1])

All three held hold at +0.051 ns at ff with the same estimate. In t12 the
clkinv_2 drives the four egress leaves' inputs at 0.345 ns at ss, which the
eco stage's clock repair does not mend (it resizes clock buffers and gates,
not region inverters). t11's form was taken (``343072c``), and the eco
stage's skew pass was changed in ``3624c7c`` to move an egress region only
within the egress outputs' slack at ss less the setup margin. A session that
loads only the eco stage's procedures on r30's routed database read regions
of 2.260 to 3.094 ns at ss and egress outputs at +0.199 ns, so r30's egress
region (2.260 ns) would have taken no step, where r30's own pass had given it
a clkdlybuf4s15_2.

Run r31 is a clean checkout of ``343072c`` on twelve threads in
``/var/cache/jojoba/build/r31``, with r30's stages through placement copied
in and skipped by their checksums (their inputs are the same at
``343072c``). Its checkout was brought to ``3624c7c`` during the route
stage, which changes only the eco stage's script. ``make final`` started at
02:53 UTC on 2026-12-25.

.. code-block:: text

   stage       r31 (s)   figures
   cts             267   regions 2.086 to 2.833 ns at ss before balancing, 2.346 to 2.879 ns
                         after; egress registers 2.340 to 2.346 ns at ss and 1.050 to 1.053
                         ns at ff; setup 0.000 ns at ss, none failing; hold +0.051 ns at ff;
                         byte for byte t11's figures
   route        stopped  after global route: 207 gcells of overflow; before repair -0.881 ns
                         on 2,175 endpoints (u_packer1.rmw_end_status[0]), hold -0.006 ns at ff

r31 was stopped in the route stage at 03:10, for two findings read on r30's
routed database in the meantime:

- Every egress output had a repair buffer between the register's Q and its
  port buffer, which also carried a hold-logic gate about 200 um west of the
  register (``place21716`` on ``eg_status[1]``, with ``_52559_`` and
  ``_42777_``). The place stage puts the port buffer alone on Q, and repair
  undid that. The path took clk-to-Q 0.993 + buffer 0.305 + port buffer
  0.232 ns at ss in r30's pass 2.
- On r30's routed arrivals the regions spread from 2.260 ns (the egress
  region) to 3.094 ns at ss, with 12 of the 306 regions within 0.1 ns of
  the latest and 52 within 0.2 ns. The 0.6 ns core_clk skew is read over
  every core_clk register and SRAM clock pin, the egress registers
  included (Specification, Clock tree), so an egress clock at r31's 2.34 ns
  cannot meet it; the egress outputs, at +0.199 ns
  on r30's routed database, left no room for a delay step in front of it.

``dd4d9a9`` keeps each egress register's Q net as placed (dont_touch), and
lets the eco stage's skew pass give the egress region the same step as any
region, but only within the egress outputs' setup slack at ss less the setup
margin.

Run r32, a clean checkout of ``dd4d9a9`` with r30's stages through global
placement copied in, placed again (92 s) and built the same tree as r31
(regions 2.346 to 2.879 ns, egress registers 2.340 to 2.346 ns at ss, setup
0.000 ns, hold +0.051 ns at ff). Its clock-tree database still had the extra
buffer on every egress output (``place21716`` between ``eg_status[1]``'s
register and ``output22363``): it comes from global placement's repair,
ahead of the place stage, and the place stage had taken the buffer nearest
the register for the port buffer. r32 was stopped in the route stage at
03:17. ``3e3f61b`` walks from the port's own buffer and removes the buffers
between it and the register; run r33 builds it (runs/r33_run.rst).
