Design review
=============

The plan was reviewed against the requirements before design work began, by
working concrete cases through it. A second pass of the same kind followed on
the packer, the drain and the lane resets. Each row gives the failing case, its
severity, the change made or the reason for none, and the test or run that
covers it. Bench runs are named by their plusargs.

Ordinary operation
------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 29 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - O1
     - One channel takes every slot with 5-byte frames sharing flags. The word
       released by byte 5 is needed again two slots later, and an alternating
       scheduler serves an engine only every other cycle.
     - serious
     - Each engine drains its own ready words into a four-word output FIFO;
       the stream alternates between the FIFOs.
     - ``test=capacity`` (5-byte and 9-byte frames on one channel of each
       engine, no loss, ``slot_rate_msps``)
   * - O2
     - A channel with slots on both lanes of an engine has no byte order,
       since the lanes' clocks are unrelated.
     - serious
     - A channel's slots lie in the lane named at enable; a slot of the other
       lane is dropped and counted.
     - ``test=maps`` (live code in the other lane, ``MAP_ERR``, frames intact)
   * - O3
     - With 256 channels no slot-map code means unused, so idle slots feed
       some channel.
     - serious
     - Code 255 marks an unused slot; channels run 0 to 254.
     - ``test=maps`` (code 255 with random bytes beside live channels)
   * - O4
     - A disabled channel's held or filling word never leaves.
     - minor
     - See L5.
     - ``test=commands``
   * - O5
     - A byte and a frame end in one slot make the drain read a word at the
       edge at which its last byte is written.
     - minor
     - A word becomes ready one cycle after its last byte is written.
     - ``test=protocol`` (abort right after a byte completes), gate
       simulation

Limits, errors and mode changes
-------------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 29 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - L1
     - The context SRAMs are not reset, so after a core reset random contexts
       send lane bytes out as frames.
     - serious
     - Each engine writes a disabled context to all 256 addresses after every
       core reset; slots are dropped and commands wait until done.
     - ``test=core_reset``, gate simulation from random memory contents
   * - L2
     - An AHB transfer in the first cycle after ``hresetn`` is lost behind a
       two-flop release.
     - serious
     - The slave takes ``hresetn`` directly, timed by recovery and removal.
     - ``test=ahb_reset``
   * - L3
     - A reset of one side of the toggle handshake replays or loses a transfer.
     - serious
     - Each side sees the other's reset through a synchronizer; an outstanding
       transfer ends with ERROR on a core reset; holding registers are not
       reset while a request is pending.
     - ``test=ahb_reset``, ``test=core_reset``
   * - L4
     - After a packer overflow the rest of the frame leaves as a fragment with
       good status.
     - serious
     - The frame ends with overflow status and the rest is discarded to the
       next flag. A frame whose first byte is lost leaves nothing and is
       counted.
     - ``test=backpressure``
   * - L5
     - Disabling or re-enabling a channel mid-frame leaves an open frame, or
       merges the next frame into it.
     - serious
     - A command closes any open frame with disabled status and clears the
       channel's packer state.
     - ``test=commands``

Budgets
-------

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 29 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - B1
     - The size limit allows 1.5 times 68,000 cells, twice the planned size.
     - note
     - None. The figure is the specification's ceiling against a runaway
       netlist. The planned size is met by setting ``CHANNELS`` at the first
       synthesis, and every synthesis records its count.
     - synthesis records in the runs table
   * - B2
     - Lane hold at the slow corner binds; an input buffer does not match
       1 ns of clock insertion.
     - serious
     - Capture flip-flops on their own short branch, planned at 0.8 ns; a
       delay cell on each data input centres the window.
     - lane report per lane and corner, from placement on
   * - B3
     - Egress outputs fail at 3.0 ns of insertion.
     - serious
     - ``core_clk`` insertion planned at 2.5 ns; size-4 egress registers
       within 100 um of their pins on an early branch.
     - egress output slack at the slow corner with a built tree
   * - B4
     - The SRAMs' 40 ps transition limit on address and mask pins cannot be
       met at the slow corner.
     - minor
     - Strong drivers beside the macros; remaining pins listed as macro-pin
       exceptions.
     - electrical check of a whole sign-off run
   * - B5
     - The size estimate is low.
     - minor
     - Restated at about 39,000 cells at 256 channels; ``CHANNELS`` set at the
       first synthesis.
     - first synthesis record

Packer, drain and lane resets
-----------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 29 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - P1
     - With the output FIFO full, a frame's first word waits, its end word
       becomes ready, and a drain that takes the newest word first sends the
       end before the start.
     - serious
     - A channel's words leave in the order in which they became ready; the
       drain takes the older word when both are ready.
     - ``test=backpressure``
   * - P2
     - An overflow with both words ready leaves the frame's end no word to
       wait in, so a start is never ended.
     - serious
     - The held word is made ready with end and overflow status at once; the
       dropping flag only discards bytes to the next flag or abort.
     - ``test=backpressure``
   * - P3
     - After a lane reset released in mid-frame, slots are numbered from the
       release and reach the wrong channels until the next frame pulse.
     - serious
     - Marked slots are discarded until a frame pulse is seen, and past index
       2,047 until the next pulse.
     - ``test=lane_reset``
   * - P4
     - Many channels in phase with short frames make ready words faster than
       an engine's share of the stream, and a drain that prefers new words
       starves old ones.
     - serious
     - Ready words are drained round-robin, and a channel whose slot is in
       flight and whose older word is pressing is served first.
     - ``test=capacity`` (every channel of both engines in phase with short
       frames; one-byte frames from 64 channels beside a long-frame channel)
   * - P5
     - An asynchronous lane reset clears the FIFO's read side at an arbitrary
       time and can corrupt the core's view of the other lane.
     - serious
     - The lane reset reaches the core only through a synchronizer that
       blocks reads and clears the read side synchronously; the write
       pointer's synchronizer has one stage more.
     - ``test=lane_reset``; crossing check

Receive rules after release 1.2
-------------------------------

Two cases worked on release 1.2's RTL changed the HDLC update and the packer.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 29 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - The bits of a closing flag complete a last byte. A slot then makes both
       of a channel's words ready (the byte releases the held word and the
       flag ends the new one), and the next frame's first byte reaches the
       packer a slot later and is lost at one slot per core cycle. Two data
       bits between flags make a 1-byte frame, a word every ten line bits,
       faster than the stream can take from both engines.
     - serious
     - A byte whose last bits may open a flag is held in the context until
       its run of ones ends, so a flag's bits never form a byte. An update
       that takes a held byte and ends its frame leaves the next byte two
       slots away, and an update that takes two bytes writes one word.
     - ``test=capacity`` (misaligned frames on one channel and two-bit
       slices on both engines at 64.6 MHz, no loss), scripts/hdlc_check.sh
   * - R2
     - A flag whose leading zero is the stuffed zero after an FCS that ends in
       five ones makes a good frame one bit short, so it ends with
       alignment status.
     - serious
     - A frame is whole when exactly the flag's own data bits follow its last
       byte, with the zero counted only when it was a data bit.
     - ``test=protocol`` (such flags after CRC-16 and CRC-32 frames),
       scripts/hdlc_check.sh

Clock tree plan
---------------

The clock tree plan (Specification, Clock tree) was read against the
requirements alone, before its first trial, by working the latencies, loads and
track counts of the plan's own tables. Wire capacitance was taken as about
0.2 fF/um for a 0.6 um met3 or met4 wire. A fourteenth finding on scan handling
was cut short in the review's report and is not recorded here.

.. list-table::
   :header-rows: 1
   :widths: 6 40 9 30 15

   * - id
     - finding
     - severity
     - closing action
     - status
   * - C1
     - The far path of the latency table is not the farthest one. Column 1,
       the west strip and the southern regions lie 1.3 mm to 2.6 mm of route
       from the north pin and need a second relay, about 3.2 ns at ss.
     - major
     - List the routed length and load of every stage from the pin to each
       region driver, and show the latest sink at ss under 3.0 ns with margin,
       with a shared buffered trunk if the star cannot reach.
     - Taken in: an inverter trunk (clkinv_16) with regions merged by parity.
       Latest core_clk sink 2.893 ns at ss on the final database of a whole
       run (r22, whose stages repeat r21's), judged by the timing report's
       3.0 ns target; 2.933 ns at ss on release 1.1's final database (r25).
       Closed.
   * - C2
     - No row covers a gated register behind a relay, which sums to 2.87 ns at
       ss against the 2.7 ns target, and the target leaves 50 ps of margin.
     - major
     - Keep every gated region within reach of a spoke without a relay, or
       re-plan the target; report the latest sink of every kind at ss and ff.
     - Taken in: clock gates cloned by cluster, no relay on gated branches.
       Latest sink of any kind 2.893 ns at ss, SRAM clock pins 2.483 to
       2.813 ns, egress registers 2.606 to 2.652 ns (r22 final database);
       on r25's, 2.933 ns, 2.406 to 2.888 ns and 2.600 to 2.648 ns.
       Closed as C1.
   * - C3
     - A clock gate's load is under-estimated. An entry's 22 registers span
       about 600 um, so a gate drives 0.1 to 0.15 pF, not 0.05 pF, and its
       transition at ss comes to about 0.4 to 0.6 ns.
     - major
     - Clone gates per group of nearby registers or place a leaf at the gate
       output; report each gate's load, transition and leaf spread.
     - Taken in: 256 gates cloned into 1,659 gates of at most 0.04 pF of load
       each, about 0.45 ns from gate to register at ss (r16, second trial).
   * - C4
     - The skew budget sums to exactly 0.6 ns without an OCV term. A 5% derate
       on 2.0 to 2.3 ns of unshared path adds about 0.2 ns at ss.
     - major
     - Add the derate term and margin, share more trunk between regions, cut
       the egress offset.
     - Taken in on the routed block rather than in the plan's budget: the
       timing report reads the skew with the 5% derate applied, and the eco
       stage's skew pass trims regions on the routed arrivals. Skew 0.481 ns
       at ss and 0.202 ns at ff in r21's final database, and 0.528 ns and
       0.248 ns in r25's (release 1.1), against 0.6 ns.
       The derate term was not added to the plan's budget table.
   * - C5
     - Parallel spokes from the clock pin need 40 to 80 met4 tracks in the
       pin's channel, and the port net drives 20 to 40 clkbuf_16 inputs.
     - major
     - Count tracks against global-route capacity; use one buffered trunk
       and a fishbone along the spine, with one buffer at the port.
     - Taken in as an inverter trunk with regions merged level by level.
       Tracks were not counted. The wide rule did not route (the global router gave it up one
       net per restart against the overflow at the SRAM pins), so the tree
       uses the default rule; overflow 224 gcells at global route against
       r15's 505 (r16, global route of the second tree).
   * - C6
     - The lane clocks and hclk have no tree structure, insertion target or
       data matching in the plan.
     - major
     - Give each lane a small tree with the capture flops at the pins and
       report the lane window slack per lane and corner; report hclk
       insertion against 3.5 ns.
     - Lane and hclk trees unchanged; the lane report gives positive slack on
       every lane at ss, tt and ff on r15 (doc/integration.rst), hclk 0.85 to
       0.98 ns at ss. Closed by the lane report. Release 1.2 puts a clkbuf_4
       beside each lane clock port ahead of the capture branch and the lane
       tree, so that the window is checked at the pins: on r26's final
       database every lane has positive slack (+0.793 ns of hold at ss at
       worst) and agrees with the window at the pins within 0.03 ns at ss, tt
       and ff; hclk 0.905 to 0.958 ns at ss.
   * - C7
     - The egress region is not placed. With the 0.3 ns offset and 0.15 ns of
       spread, egress flops can sit 0.45 ns from the mean.
     - minor
     - Place the region at the east edge within reach of the pin and cut the
       offset to what the outputs need.
     - Taken in: the egress register drives its port buffer alone. Egress
       setup +0.056 ns at ss in sign-off of r21 (``output_setup``), the
       block's worst endpoint, and +0.048 ns in sign-off of r25 (release
       1.1). Closed, with a thin margin.
   * - C8
     - Hold between a ``taken`` register and an ``entry`` register is the
       residual plus both regions' spread plus derate, about 0.3 ns at ff.
     - minor
     - Keep each clock gate's registers together in the scan chains and
       repair hold at every corner.
     - Taken in: the scan order keeps a clock net's flops together
       (``flow/scan.tcl``). Hold in sign-off of r21 with the floorplan tree:
       +0.161 ns at tt and +0.056 ns at ff, func and shift (r25: +0.174 ns
       and +0.066 ns). Closed.
   * - C9
     - A gate's clock arrives about 0.9 ns before its registers, which the
       enable's gating check loses.
     - minor
     - Budget the loss and report gating slack at both corners.
     - Taken in: the timing report reads the enable's setup and hold at the
       GATE pins of all 1,915 gates, with targets. On r22's final database:
       setup 5.711 ns at ss, hold 0.619 ns at ff (worst of the corners);
       on r25's, 5.777 ns and 0.618 ns. Closed.
   * - C10
     - SRAM clock pins joined to a leaf after the tree is built are outside
       its balance.
     - minor
     - Put each SRAM clock pin on a region net before the tree builder runs.
     - Taken in: a clkbuf_16 beside each SRAM clock pin inside its region's
       balance, SRAM clock pins at 2.49 to 2.77 ns at ss (r16, second trial).
   * - C11
     - The table's clkbuf_16 delays at 0.3 pF imply an output transition
       above the 0.2 ns rule.
     - minor
     - Read transitions at ss and tt from Liberty with extracted wire and set
       spoke and relay loads from the rule.
     - Taken in: clock-pin transition at tt worst 132.8 ps, no pin over
       150 ps, in sign-off of r21 (clocks, 40 of 40 items); 133.1 ps in
       sign-off of r25. Closed.
   * - C12
     - Delay cells are trimmed at ss on estimates only, and cell types scale
       differently to ff.
     - minor
     - Trim again after global route at both corners and report the
       residual per region.
     - Taken in: delay cells are chosen at ss on placement estimates, and
       the eco stage's skew pass trims regions again on the routed arrivals
       at ss (r20: spread 0.687 to 0.566 ns). The timing report lists the
       residual of every region at ss and ff, as the time by which its
       latest sink trails the latest region's, judged against the 0.6 ns
       skew. On the final database of release 1.1 (r25) the largest
       residual is 0.527 ns at ss and 0.248 ns at ff, in the same region
       (``clock_region288``, one sink) at both corners, under the 0.6 ns
       skew, so no trim at ff is needed. At ss 60 of the 291 regions trail
       by more than the 0.3 ns that the specification's Clock tree section
       expects the balance to leave on placement estimates (r22: largest
       0.429 ns at ss and 0.190 ns at ff, 27 regions over 0.3 ns). Closed.
   * - C13
     - The flow steps for a hand-built tree are not given (rebuffering of the
       trunk, non-default rules in repair, clock wire estimates, legalization
       of placed tree cells, leaf names).
     - minor
     - Write the sequence into the script: fix the trunk, rules on trunk nets
       only, tree builder below the drivers with ``-apply_ndr none``, clock
       wire estimates on met3 and met4.
     - Taken in: the sequence is in ``flow/clock_tree.tcl``.
