Interface
=========

jojoba_hdlc receives up to 8,064 DS0 slots per 125 us frame on four telecom-bus
lanes, extracts HDLC frames from two engines of ``CHANNELS`` channels (128 each
as built), and sends the frames as 32-bit words on one egress stream. This
chapter gives what is seen at the ports and registers, to the detail needed to
verify the block from outside.

The parameter ``CHANNELS`` (128 to 256) sets the channels per engine. Channel
numbers of an engine run from 0 to the smaller of ``CHANNELS`` - 1 and 254. The
value built is readable in ``CAPS``.

Ports
-----

Every port is active high unless its name ends in ``_n``. Every input is taken
on the rising edge of the clock named beside it.

.. list-table::
   :header-rows: 1
   :widths: 22 8 14 56

   * - port
     - dir
     - clock
     - function
   * - ``lane_clkN``
     - in
     -
     - forwarded clock of lane N (N = 0 to 3), 19.44 MHz
   * - ``lane_rst_nN``
     - in
     - async
     - reset of lane N
   * - ``laneN_data[7:0]``
     - in
     - ``lane_clkN``
     - byte of the telecom bus, bit 7 first in time
   * - ``laneN_slot``
     - in
     - ``lane_clkN``
     - the byte is a DS0 slot
   * - ``laneN_fp``
     - in
     - ``lane_clkN``
     - frame pulse
   * - ``laneN_par``
     - in
     - ``lane_clkN``
     - odd parity over ``laneN_data``
   * - ``core_clk``
     - in
     -
     - core clock, 75 MHz
   * - ``core_rst_n``
     - in
     - async
     - reset of the core
   * - ``eg_valid``
     - out
     - ``core_clk``
     - a word is offered
   * - ``eg_ready``
     - in
     - ``core_clk``
     - the word is taken when ``eg_valid`` and ``eg_ready`` are both high
   * - ``eg_data[31:0]``
     - out
     - ``core_clk``
     - frame bytes, the first in bits 7:0
   * - ``eg_chan[8:0]``
     - out
     - ``core_clk``
     - engine in bit 8, channel in bits 7:0
   * - ``eg_sof``
     - out
     - ``core_clk``
     - first word of a frame
   * - ``eg_eof``
     - out
     - ``core_clk``
     - last word of a frame
   * - ``eg_bytes[2:0]``
     - out
     - ``core_clk``
     - valid bytes in the word, 1 to 4 (4 unless ``eg_eof``)
   * - ``eg_status[2:0]``
     - out
     - ``core_clk``
     - end status with ``eg_eof``, otherwise 0
   * - ``hclk``
     - in
     -
     - AHB clock, 50 MHz
   * - ``hresetn``
     - in
     - ``hclk``
     - AHB reset, asserted asynchronously and released on an ``hclk`` edge
   * - ``ahb_hsel``
     - in
     - ``hclk``
     - slave select
   * - ``ahb_haddr[15:0]``
     - in
     - ``hclk``
     - byte address
   * - ``ahb_htrans[1:0]``
     - in
     - ``hclk``
     - transfer type
   * - ``ahb_hwrite``
     - in
     - ``hclk``
     - write
   * - ``ahb_hsize[2:0]``
     - in
     - ``hclk``
     - transfer size; only 3'b010 (word) is accepted
   * - ``ahb_hwdata[31:0]``
     - in
     - ``hclk``
     - write data
   * - ``ahb_hready``
     - in
     - ``hclk``
     - the previous transfer on the bus has ended
   * - ``ahb_hrdata[31:0]``
     - out
     - ``hclk``
     - read data
   * - ``ahb_hreadyout``
     - out
     - ``hclk``
     - this slave's transfer ends
   * - ``ahb_hresp``
     - out
     - ``hclk``
     - 0 OKAY, 1 ERROR
   * - ``irq``
     - out
     - ``hclk``
     - interrupt, high while an enabled status bit is set
   * - ``scan_mode``
     - in
     - static
     - test mode, 0 in use
   * - ``scan_en``
     - in
     - static
     - scan shift enable, 0 in use
   * - ``scan_in[7:0]``
     - in
     -
     - scan chain inputs
   * - ``scan_out[7:0]``
     - out
     -
     - scan chain outputs

In use, ``scan_mode`` and ``scan_en`` are held at 0, and ``scan_in`` is ignored.

Lanes
-----

Each lane is captured on the rising edge of its own clock. A cycle with
``laneN_slot`` high carries one DS0 slot. The lane numbers the slots of a frame
from the frame pulse: the first marked byte in or after a cycle with
``laneN_fp`` high is slot 0, and every later marked byte takes the next index,
up to 2,047. A lane carries at most 2,048 slots per frame.

Marked bytes are discarded, without a count, until the lane has seen a frame
pulse after its reset. A marked byte that would take index 2,048 is discarded,
and so is every further one until the next pulse. ``STATUS`` shows for each lane
whether it is in frame (a pulse seen, and no index beyond 2,047 since).

A marked byte whose data and parity bit hold an even number of ones is counted
in ``LANE_PARITY_ERR`` and sets its ``IRQ_STATUS`` bit when the engine takes the
slot, and is otherwise processed as usual. Each lane passes its slots through an
8-entry FIFO to the core clock. A slot is written into the FIFO two lane clock
edges after it is captured, so a lane clock that stops holds back its last two
slots until it runs again. A slot that finds the FIFO full is lost and is
counted in ``LANE_FIFO_OVF``. The count is exact while the lane clock is slower
than the core clock, as it is in use, since each lost slot reaches the core as
one toggle.

Lanes 0 and 1 feed engine 0, lanes 2 and 3 engine 1. Within an engine each lane
is called by its lane bit: lane 2E + L is lane L of engine E.

Slot maps
---------

Each lane has a slot map of 512 words. Word W holds the channel codes of slots
4W to 4W + 3, the code of slot 4W + k in bits 8k + 7 to 8k. A code names a
channel of the lane's engine.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - code
     - the slot is
   * - 0 to ``CHANNELS`` - 1 (at most 254), channel enabled on this lane
     - processed by that channel
   * - 0 to ``CHANNELS`` - 1, channel disabled
     - dropped
   * - 0 to ``CHANNELS`` - 1, channel enabled on the engine's other lane
     - dropped, counted in ``MAP_ERR``
   * - ``CHANNELS`` to 254
     - dropped, counted in ``MAP_ERR``
   * - 255
     - unused, dropped

The slot maps are memories and are not reset. The host writes every word that a
lane's traffic can reach before it enables channels.

Channels
--------

A channel is enabled or disabled by a write to ``CHAN_CMD``. An enable names the
channel's lane and its FCS (CRC-16 or CRC-32), and starts the channel hunting
for a flag. Every slot of the channel comes from that one lane, because the
lanes' clocks are unrelated and two lanes give no order between their bytes.

After a core reset every channel of both engines is disabled. Each engine first
clears its 256 channel contexts, which takes 256 core cycles. ``STATUS`` shows
when it is done. Until then the engine drops every slot, counting parity errors
but not map errors, and a ``CHAN_CMD`` write for it is held in wait states.

A command takes effect between two slots of the engine, in the order in which
it was written, so every slot ahead of it is processed under the old setting and
every slot after it under the new one. Where a slot and a command arrive
together, the order is free. An enable of an enabled channel restarts it.

HDLC receive
------------

Each channel receives a bit stream made of the bits of its slots, bit 7 of each
lane byte first. Bits are processed one at a time, in this order:

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - bits seen
     - action
   * - a 0 after exactly five 1s
     - deleted (stuffed zero)
   * - 0111 1110
     - flag
   * - seven 1s in a row
     - abort
   * - any other bit
     - data bit

Data bits form octets least significant bit first. A channel hunts for a flag
after its enable and after every abort. An enable clears the count of ones, so
six 1s and a 0 right after it are a flag. A byte formed after a flag starts a
frame. A frame ends at a flag, an abort, a length over ``MAX_LEN``, a lost byte
or a channel command. The bits of the flag that closes a frame never form a
byte: data bits after the last whole octet are dropped, and fewer than eight
data bits between two flags make no frame. The same flag can open the next
frame. A flag is recognized on the bits as received, so its leading 0 can be a
deleted stuffed zero, and the frame then ends with the data bits ahead of that
zero. A byte joins its frame once a 0 follows its last data bit ahead of a
sixth 1, or once its last data bit is the 0 ahead of an abort, so a frame ended
by a command can lack the last byte formed. Flags can follow each other with a
shared zero.

The frame check sequence follows ISO/IEC 13239. With CRC-16 the register starts
at 0xFFFF and a good frame leaves the residue 0xF0B8. With CRC-32 it starts at
0xFFFFFFFF and a good frame leaves 0xDEBB20E3. The FCS bytes are delivered with
the frame, as its last two or four bytes.

Each frame ends with one status.

.. list-table::
   :header-rows: 1
   :widths: 8 16 76

   * - code
     - name
     - the frame
   * - 0
     - good
     - closed by a flag, a whole number of octets, long enough, FCS residue good
   * - 1
     - FCS
     - closed by a flag, the FCS residue is wrong
   * - 2
     - abort
     - ended by seven 1s
   * - 3
     - alignment
     - closed by a flag, not a whole number of octets
   * - 4
     - short
     - closed by a flag, fewer than 4 bytes (CRC-16) or 6 bytes (CRC-32)
   * - 5
     - long
     - a byte would have made it longer than ``MAX_LEN``
   * - 6
     - overflow
     - a byte was lost because the channel's buffer was full
   * - 7
     - disabled
     - the channel was disabled or enabled again

Alignment is judged first, then the length, then the FCS. After a long frame or
an overflow the channel discards bits until the next flag, and after an abort it
hunts for a flag. Whether the bits of an abort complete a last byte, and so
whether the frame ends long or aborted at ``MAX_LEN``, is free.

Egress stream
-------------

Each engine packs a channel's bytes into 32-bit words, in the order received,
the first byte of a word in bits 7:0. A word leaves as a single transfer on the
stream with its channel, ``eg_sof`` on the first word of a frame and ``eg_eof``
with the status on the last. A frame of up to four bytes is one word with both.

The stream follows valid/ready rules. While ``eg_valid`` is high and
``eg_ready`` is low, the outputs hold. Words of one channel leave in the order
of its bytes, and every ``eg_sof`` is followed by an ``eg_eof`` on the same
channel before that channel's next ``eg_sof``. Words of different channels
interleave, and their order is free.

Each channel owns two words of buffer. With ``eg_ready`` held high the stream
takes every word that both engines make at one slot per core cycle each, with
any mix of channels and frame lengths. When ``eg_ready`` stays low long enough,
a channel's buffer fills and a byte can be lost. The frame then ends with
overflow status on the word that holds its last stored byte, and the rest of it
is discarded up to the next flag. A frame whose first byte is lost leaves
nothing on the stream and is counted in ``FRAMES_LOST``. No word leaves out of
a channel's order, and none is duplicated.

A frame still open when its channel gets a command ends with disabled status on
the word that holds its last byte. A frame still open when the core is reset
never ends on the stream.

Registers
---------

The AHB-Lite slave decodes 16 address bits. Only word transfers are accepted;
any other size ends with an ERROR response. A read of an unused address returns
0, and a write to it or to a read-only register has no effect.

.. list-table::
   :header-rows: 1
   :widths: 16 18 8 14 44

   * - address
     - register
     - type
     - reset
     - fields
   * - 0x0000
     - ``ID``
     - RO
     - 0x4A480100
     - block identity
   * - 0x0004
     - ``CAPS``
     - RO
     - ``CHANNELS``
     - 8:0 channels per engine
   * - 0x0008
     - ``STATUS``
     - RO
     - 0
     - 0 engine 0 ready, 1 engine 1 ready, 7:4 lane N in frame
   * - 0x000C
     - ``MAX_LEN``
     - RW
     - 1600
     - 13:0 longest frame in bytes, FCS included. 0 discards every frame
       without a count.
   * - 0x0010
     - ``IRQ_STATUS``
     - W1C
     - 0
     - see below
   * - 0x0014
     - ``IRQ_ENABLE``
     - RW
     - 0
     - same bits as ``IRQ_STATUS``
   * - 0x0018
     - ``CHAN_CMD``
     - RW
     - 0
     - 7:0 channel, 8 engine, 9 lane bit, 10 CRC-32, 11 enable (0 disables)
   * - 0x0100 + 4N
     - ``LANE_PARITY_ERR``
     - WC
     - 0
     - 15:0 parity errors of lane N
   * - 0x0110 + 4N
     - ``LANE_FIFO_OVF``
     - WC
     - 0
     - 15:0 slots of lane N lost at its FIFO
   * - 0x0120 + 4E
     - ``MAP_ERR``
     - WC
     - 0
     - 15:0 slots of engine E dropped by the map rules
   * - 0x0128 + 4E
     - ``FRAMES_OK``
     - WC
     - 0
     - 15:0 frames of engine E sent with good status
   * - 0x0130 + 4E
     - ``FRAMES_BAD``
     - WC
     - 0
     - 15:0 frames of engine E sent with any other status
   * - 0x0138 + 4E
     - ``FRAMES_LOST``
     - WC
     - 0
     - 15:0 frames of engine E whose first byte was lost
   * - 0x2000 + 0x800N + 4W
     - slot map of lane N
     - RW
     - none
     - word W (0 to 511)

WC counters count to 0xFFFF and stay there. A write of any value clears one,
and a read does not.
``FRAMES_OK`` and ``FRAMES_BAD`` count a frame when its last word is taken from
the stream.

``IRQ_STATUS`` bits are set by events and cleared by writing 1 to them. ``irq``
is high while any bit is set together with its bit in ``IRQ_ENABLE``.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - bits
     - set by
   * - 3:0
     - a parity error on lane N
   * - 7:4
     - a slot of lane N lost at its FIFO
   * - 9:8
     - a slot of engine E dropped by the map rules
   * - 11:10
     - a frame of engine E lost whole
   * - 13:12
     - a frame of engine E sent with a status other than good

A write to ``CHAN_CMD`` queues one command for the engine in bit 8. The write
ends once the engine has taken the command, so it is held in wait states while
the engine clears its contexts or still holds an earlier command. A command for
a channel number of ``CHANNELS`` or more, or for 255, has no effect. A read
returns bits 11:0 as last written, and 0 above them.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - requests
     - outcome
   * - counter event and clearing write in one core cycle
     - the counter reads 1 afterwards
   * - status event and write of 1 to its bit in one core cycle
     - the bit stays set
   * - host write to a slot-map word and the engine's lookup of that word
     - the write waits for a cycle with no lookup of that word; the lookup
       sees the old or the new word, in the order in which they reach the
       memory, which is free
   * - host read of a slot-map word and a lookup
     - both are served; the read returns the word as last written
   * - channel command and slots of the engine
     - the command takes effect between two slots (see Channels)
   * - byte into a channel's buffer and the drain of its words
     - a word leaves only after its last byte is written; a byte that finds
       no free word is lost (see Egress stream)
   * - AHB transfer and core reset
     - see Resets

Transfers to the register file cross from ``hclk`` to ``core_clk`` and back, so
every transfer ends with wait states, and transfers are carried out in the order
issued.

Resets
------

Each clock domain has its own reset, asserted asynchronously. ``core_rst_n`` and
``lane_rst_nN`` are released inside the block through a two-stage synchronizer
on their own clock. ``hresetn`` is used as released by the fabric. Every reset
must be held for at least four cycles of the slowest clock that has to see it:
four lane clock cycles for ``core_rst_n`` and the lane resets, four ``hclk``
cycles for ``hresetn``.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - reset
     - effect
   * - ``lane_rst_nN``
     - lane N stops taking slots and empties its FIFO, and slots already in
       the FIFO are discarded. After release it takes slots again once it has
       seen a frame pulse. A lane takes a frame pulse from the third
       ``lane_clkN`` edge after both ``lane_rst_nN`` and ``core_rst_n`` are
       high. Other lanes, the engines' channels, the core
       registers and the AHB slave are not affected.
   * - ``core_rst_n``
     - every core register returns to its reset value, and the lane FIFOs are
       emptied. Open frames are lost without an end, and ``eg_valid`` is low
       until the reset is released. Slot maps keep their contents. The engines
       clear their contexts after release, and every channel is disabled. A
       transfer outstanding at the AHB slave ends with an ERROR response, and
       every transfer ends with ERROR until the slave has seen the release.
   * - ``hresetn``
     - the AHB slave returns to idle. A transfer outstanding at the assertion
       is carried out in the core at most once. The core registers are not
       affected. ``irq`` is low until the third ``hclk`` edge after the
       release.

A transfer whose address phase is in the first cycle after a reset is released
is served as any other, once the release has been seen: a transfer in the
first ``hclk`` cycle after ``hresetn`` rises is carried out, and one after
``core_rst_n`` rises ends with ERROR until the slave has seen the release. A
transfer that ends with ERROR has no effect, except that a slot-map word written
by a transfer outstanding at a core reset holds its old or its new value.

Test modes
----------

With ``scan_mode`` high the reset synchronizers pass the reset ports straight
through, and every clock gate is open. With ``scan_en`` high as well, each of
the eight scan chains shifts from ``scan_in[i]`` to ``scan_out[i]`` on the
rising edges of the clocks of its flip-flops. In shift mode every clock pin is
driven at 25 MHz by the tester.
