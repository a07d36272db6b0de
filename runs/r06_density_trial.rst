r06 placement density trial
===========================

Detailed routing of the r05 placement did not converge. A clock tree and a
global route of an earlier database with the same density (0.60) left 8,498
overflowing gcells after layer adjustments of 0.6, 0.45, 0.2 and 0.15 on met1
to met4, and the first detailed-route pass left 37,899 markers (met1 shorts
7,330, met3 shorts 7,653). The cells fill only about 15% of the free core area,
but the placer packs them into clusters between macro columns 2 and 3, where
157 bins of 50 um are at 60% density or more and the pin density drives the
shorts.

This trial took the r05 sources (commit ``6dfcf0c`` for the Makefile and the
back-end scripts) with ``place_density`` lowered from 0.60 to 0.40 in
``flow/config.tcl``, a change that is not committed, and ran synthesis through
the clock tree and global route on five threads. Global placement took 739 s
and placement 146 s.

.. code-block:: text

   placement, ss setup         clock tree            r05      r06
   core_clk   +1.327 ns        ss setup WNS        +0.299   +0.159
   lanes      +0.304 ns        ff hold WNS         +0.065   +0.054
                               SRAM clock spread   0.697    0.303  (ss, port 0)

   global route, r06
   layer   usage   overflow
   met1   25.54%      189
   met2   28.20%      359
   met3   28.36%    1,062
   met4   19.61%      177
   total  25.95%    1,787

The lower density cut the overflow by about a factor of five and improved the
core setup slack at placement, but global routing still overflows, mostly on
met3. Detailed routing was not started. The next run keeps the lower density
and adds soft blockages over the mouths of the SRAM channels and the rows
along the SRAM top edges, where about 110 gcells stay at a capacity of 0 or 1,
and is judged again at global route.
