r01 trial synthesis
===================

The first synthesis of the whole RTL, at commit ``2b28aea``, used Yosys
``synth -flatten`` and ABC with the ss_100C_1v60 Liberty, without scan,
buffering or a don't-use list. It counted 68,597 cells at ``CHANNELS`` = 256
and 39,260 at 128.

Most of the size was the packer's state table. The drain's claim on a word was
kept inside the gated entry, so every entry bit needed a hold multiplexer in
front of its flip-flop. Commit ``f3978a8`` gave the drain a separate taken bit
per word, outside the gated entry, so a ready word counts as empty once its
taken bit matches its mark.

.. list-table::
   :header-rows: 1

   * - commit
     - ``CHANNELS``
     - cells
     - cell area (mm2)
   * - 2b28aea
     - 256
     - 68,597
     -
   * - 2b28aea
     - 128
     - 39,260
     -
   * - f3978a8
     - 256
     - 55,252
     - 0.652
   * - f3978a8
     - 128
     - 32,887
     - 0.389

The same synthesis showed the S5 path at 72 gate levels, most of it the
bit-serial loop of the HDLC update. Static timing of the engine alone, mapped
at minimum size with no buffering, gave 36.4 ns of arrival against 12.5 ns
required at ss_100C_1v60. That figure is pessimistic, but it showed that the
update had to be restructured before placement.

Not checked in this run: timing with buffering or wires, scan, and the
synthesis script of the flow.
