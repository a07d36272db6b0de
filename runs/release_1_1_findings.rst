Hand-off findings H1 to H6
==========================

A reading of release 1.0's hand-off, as a chip integration team would read
it, gave six findings against the views, the constraints and the records.
Each is closed below by the run or check that shows it fixed, with its
figures before and after. The RTL is unchanged (frozen at ``bae83cf``), and
no target moves.

H1: lane window against the clock at its pin
--------------------------------------------

Finding: each lane clock port carries the clkbuf_4 driving cell of the
locked limits, which delays the clock by 0.42 to 0.48 ns at ss (0.17 to
0.20 ns at ff) before the first cell of the block, against 0.02 ns for the
buf_4 on a lane data pin. With the input delays counted from the ideal
edge, the window that sign-off checked lay later than the window at the
pins, so setup as constrained was about 0.4 ns kinder than at the pins and
hold as much harsher.

Fix: a pin-timed input's latest arrival now counts from its clock's
arrival at the first cell past the clock port (``-reference_pin``, chosen
by ``clock_pin_reference`` in both SDCs once the tree is built). The same
form is used for ``eg_ready`` on core_clk, the AHB-Lite inputs on hclk and
the scan inputs of the shift mode. The earliest arrival could not follow.
OpenSTA keeps one reference pin for the minimum and maximum delay of a port
and clock edge, and sign-off's port-budget check reads the earliest arrival
against the ideal edge: with 1.0 ns counted from the reference pin, it
failed ``sdc`` with ``[1.442, 48.38] ns against the pin edge at
ss_100C_1v60 (min at most 1, max at least 47.94)``. The earliest arrival is
therefore set to 1.0 ns less the reference pin's late clock arrival, which
the port budget reads as 1.0 ns less half the clock's early-to-late spread
at that pin. Hold stays harsher than at the pins by the clock driver's
delay, and no budget is eased.

Checked on r22's final database with sign-off's parasitics (the lane
report; ``signoff run --only sdc,slack,constrained,exceptions``, all four
passed, sdc 27 of 27 items). Both rows come from the current lane report,
whose slack at the pins takes each capture flop's clock at the first cell
of its own clock path. Lane 3, the worst lane for setup at ss, in ns:

.. code-block:: text

                               setup    setup at   hold     hold at
                               as set   the pins   as set   the pins
   ss  release 1.0 SDC         1.451    1.074      1.047    1.465
   ss  reference pin           1.002    1.074      1.004    1.465
   tt  release 1.0 SDC         2.019    1.794      0.943    1.192
   tt  reference pin           1.749    1.794      0.917    1.192
   ff  release 1.0 SDC         2.165    2.013      0.969    1.137
   ff  reference pin           1.982    2.013      0.951    1.137

The lane report now prints the constrained slack minus the slack at the
pins for every lane. With the reference pin, setup differs by -0.072 to
-0.079 ns at ss, -0.045 to -0.050 ns at tt and -0.031 to -0.034 ns at ff,
so it agrees within 0.03 ns at no corner. The difference is pessimism of
three parts: the 5% early and late derates on the clock port's driving
cell, which counts late at the reference and early on the capture path
with no reconvergence credit (0.043 ns at ss), the data pin's own driving
cell (0.017 ns at ss), and the pin wire to the reference cell (up to
0.012 ns). Hold differs by -0.44 to -0.52 ns at ss for the reason above.
The finding's agreement within 0.03 ns is not met, and the constrained
checks are the harsher at every corner.

H6: core_clk residual per region, and sign-off's clock skew figure
------------------------------------------------------------------

Finding: clock-plan review C12 asked for the residual per region at ff as
well as at ss, and sign-off's ``clock_skew_ns`` of 0.707 ns on the release
database had no word against the timing report's 0.481 ns.

Fix: the timing report lists every core_clk region (the drivers below the
trunk, as the eco stage finds them) with its sinks, earliest and latest
arrival and residual, the time by which its latest sink trails the latest
region's, at ss and ff, judged against the 0.6 ns skew. Its self-check
works each residual out again from the printed arrivals and matches the
regions' sinks to the insertion table. On r22's final database, at ss the
largest residual is 0.429 ns and at ff 0.190 ns (0.257 ns at tt), all in
one register region of five flops, and 27 of the 291 regions trail by more
than 0.3 ns at ss.

Sign-off's ``clock_skew_ns`` is the largest spread of any one clock's
register arrivals, midway between early and late, over every mode and
corner, with SRAM clock pins and clock gates left out. On r22 it is
lane_clk0 at ss, whose capture flops sit on a short branch from the pin at
1.221 ns while its other registers reach 1.928 ns (``sta.tsv`` of the
``timing/func/ss_100C_1v60`` session). Its core_clk spread at ss is
0.456 ns.
