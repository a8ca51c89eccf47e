.. ----------------------------------------------------------------
.. interface.rst
.. Ports, registers, protocols and resets
.. ----------------------------------------------------------------

===================
Tarvos-FB interface
===================

1 Design
========

Tarvos-FB is seen through four port groups: the cell input from the
interleaver, the four loop buses to the transform neighbor, the register
port and the test pins. This document gives what is seen at them:
the ports, the registers, the register port protocol, the resets and the
outcome wherever two requests meet on one register or resource. The
block's function behind the ports is given in the Tarvos-FB frame builder
specification.

2 Ports
=======

Every port is registered at the block boundary. The ports are listed in
the following table. Directions are seen from the block.

.. table:: Table 1. Ports

   ====================  ===  =====  =========  ==========================================================
   Port                  Dir  Width  Clock      Function
   ====================  ===  =====  =========  ==========================================================
   ``clk``               in   1      .          core clock, 103 MHz
   ``rst_n``             in   1      async      core reset, active low
   ``reg_clk``           in   1      .          register port clock, 50 MHz, asynchronous to ``clk``
   ``reg_rst_n``         in   1      async      register port front end reset, active low
   ``scan_mode``         in   1      static     1 in scan test; bypasses the reset synchronizers
   ``scan_en``           in   1      .          scan shift enable, also the clock gates' test enable
   ``scan_in``           in   8      .          scan chain inputs
   ``scan_out``          out  8      .          scan chain outputs
   ``cell_valid``        in   1      clk        a cell is offered
   ``cell_ready``        out  1      clk        the mapper takes the offered cell, at most two cells ahead
                                                of a free buffer
   ``cell_i``            in   12     clk        in-phase value, two's complement
   ``cell_q``            in   12     clk        quadrature value, two's complement
   ``cell_kind``         in   2      clk        0 data, 1 L1, 2 dummy, 3 taken as dummy
   ``cell_const``        in   3      clk        0 BPSK, 1 QPSK, 2 16-QAM, 3 64-QAM, 4 256-QAM, 5 to 7 none
   ``cell_rotated``      in   1      clk        the cell belongs to a PLP with rotated constellation
   ``cell_frame_start``  in   1      clk        first cell of a T2 frame
   ``loop_sym_req``      in   1      clk        one-cycle request for the next symbol, once per symbol
   ``loop_sym_valid``    out  1      clk        symbol word
   ``loop_sym_start``    out  1      clk        first word of a symbol pass
   ``loop_sym_final``    out  1      clk        the pass is an output pass
   ``loop_sym_frame``    out  1      clk        the output pass is that of the first P2 symbol of a frame
   ``loop_sym_data``     out  48     clk        cells in IFFT order
   ``loop_time_valid``   in   1      clk        time sample word
   ``loop_time_start``   in   1      clk        first word of a time pass
   ``loop_time_data``    in   48     clk        time samples
   ``loop_res_valid``    out  1      clk        residue word
   ``loop_res_start``    out  1      clk        first word of a residue pass
   ``loop_res_data``     out  48     clk        residues
   ``loop_corr_valid``   in   1      clk        correction word
   ``loop_corr_start``   in   1      clk        first word of a correction pass
   ``loop_corr_data``    in   48     clk        corrections in IFFT order
   ``reg_req``           in   1      reg_clk    four-phase request
   ``reg_write``         in   1      reg_clk    1 for a write
   ``reg_addr``          in   12     reg_clk    byte address
   ``reg_wdata``         in   32     reg_clk    write data
   ``reg_ack``           out  1      reg_clk    four-phase acknowledge
   ``reg_rdata``         out  32     reg_clk    read data, valid while ``reg_ack`` is high
   ====================  ===  =====  =========  ==========================================================

A 48-bit loop bus word holds two lanes of 24 bits. Lane 0 is bits 23:0
(I in 11:0, Q in 23:12) and lane 1 is bits 47:24 (I in 35:24, Q in
47:36). At two lanes a word carries IFFT bins 2w and 2w+1 (or time
samples 2n and 2n+1) in lanes 0 and 1, and a pass is 4,096 words. At one
lane a word carries one bin or sample in lane 0, the upper 24 bits are
zero on outputs and ignored on inputs, and a pass is 8,192 words. Every
pass is sent and must be returned with ``_valid`` high in each of its
cycles, and the ``_valid`` of the first word carries ``_start``.

3 Registers
===========

Registers are 32 bits at byte addresses. The register file is in the
``clk`` domain. Table 2 gives every mapped address. Any other address,
one inside a register included, is unmapped. Unmapped addresses read as
zero and ignore writes. Fields not listed read as zero. The registers
are listed in the following table.

.. table:: Table 2. Registers

   =======  ===========  ======  ===========  ======================================================
   Address  Name         Access  Reset        Fields
   =======  ===========  ======  ===========  ======================================================
   0x000    ID           RO      0x54464201   block identity
   0x004    CONTROL      RW      0x00000040   [0] enable, [1] miso_group2, [2] extended, [5:3]
                                              pattern, [7:6] iterations, [8] ace_en, [9] l1ace_en,
                                              [10] tr_en
   0x008    FRAME        RW      0x00000010   [7:0] data_symbols
   0x00C    CLIP         RW      0x00000000   [11:0] level
   0x010    ACE          RW      0x00000000   [7:0] gain, [19:8] extension
   0x014    L1ACE        RW      0x00000000   [7:0] gain, [19:8] extension
   0x018    TR           RW      0x00000000   [7:0] gain, [19:8] limit
   0x01C    OUTER0       RW      0x00000000   [11:0] QPSK, [27:16] 16-QAM
   0x020    OUTER1       RW      0x00000000   [11:0] 64-QAM, [27:16] 256-QAM
   0x024    OUTER2       RW      0x00000000   [11:0] BPSK
   0x02C    CLOSING      RW      0x00000000   [0] closing_en: the last data symbol of each frame is a
                                              frame closing symbol, but in PP6 and PP8 (specification,
                                              section 2.1); added in release 1.10
   0x040    STATUS       RO      0x00000000   [0] synchronized, [1] loop busy, [2] buffer A full,
                                              [3] buffer B full (the buffer holds a complete symbol
                                              that the loop has not taken), [7:4] pending requests
   0x044    DROPPED      RW      0x00000000   [15:0] dropped inbound words, saturating; any write
                                              clears it and every drop not yet counted (Table 6)
   0x048    SYMBOLS      RO      0x00000000   [15:0] output passes sent, wrapping
   0x04C    FRAMES       RO      0x00000000   [15:0] cells taken with ``cell_frame_start``, wrapping
   0x050    CLIPPED      RO      0x00000000   [13:0] clipped samples of the most recently completed
                                              last-iteration time pass (specification, section 3.4);
                                              added in release 1.2
   0x060    BIST_START   WO      0x00000000   a write of the key 0x0B157E57 in bits 27:0 requests a
                                              memory test (section 7); reads as zero; added in
                                              release 1.5
   0x064    BIST_STATUS          0x00000000   [0] busy, [1] done, [2] fail (any SRAM), [3] refused,
            RO                                [15:8] fail per SRAM (bit 8 + m for SRAM m); added in
                                              release 1.5
   0x068    BIST_FIRST   RO      0x00000000   first fail of the last test: [9:0] SRAM address,
                                              [12:10] SRAM, [13] background, [16:14] element, [31]
                                              valid; added in release 1.5
   =======  ===========  ======  ===========  ======================================================

``CLIPPED`` is loaded once a symbol, on the ``clk`` edge that ends the
cycle in which the last residue of the symbol's last time pass is on
``loop_res``, and holds until the next symbol's load. A read returns the
value that ``CLIPPED`` holds in its core access, the ``clk`` cycle whose
ending edge loads the read data.

Settings take effect at fixed points, so that a write during a symbol
never mixes two settings in one symbol. The following tables give the
points.

.. table:: Table 3. Mapper settings, latched at each accepted cell with ``cell_frame_start``

   ===============  ===========================================================
   Register         Fields
   ===============  ===========================================================
   ``CONTROL``      miso_group2, extended, pattern, ace_en, l1ace_en, tr_en
   ``FRAME``        data_symbols
   ``CLOSING``      closing_en
   ``OUTER0`` to 2  all levels, for the extension flags
   ===============  ===========================================================

.. table:: Table 4. Loop settings, latched when the loop takes a buffer

   ===============  ===========================================================
   Register         Fields
   ===============  ===========================================================
   ``CONTROL``      iterations
   ``CLIP``         level
   ``ACE``          gain, extension
   ``L1ACE``        gain, extension
   ``TR``           gain, limit
   ``OUTER0`` to 2  all levels, for the projection limits
   ===============  ===========================================================

4 Register port
===============

A transfer is a four-phase handshake on ``reg_clk``. The master raises
``reg_req`` with ``reg_write``, ``reg_addr`` and ``reg_wdata`` stable.
The block raises ``reg_ack``, with ``reg_rdata`` valid for a read, once
the core has done the access. The master then lowers ``reg_req``, and the
block lowers ``reg_ack``. The master holds its outputs until it sees
``reg_ack`` and starts no new transfer until ``reg_ack`` is low.

The request is synchronized into ``clk`` by two flops, the core does the
access, and its acknowledge is synchronized back. The front end loads
address, write data and the write flag only while no transfer is
outstanding, and only from a load-enable flop that is reset to 0, set
once the front end is out of reset and the synchronized acknowledge is
low, and cleared when a request is launched. The core loads read data
only before it raises its acknowledge, and a core reset does not change
it. Only the request, acknowledge and load-enable flops of the crossing
are reset. ``reg_rst_n`` resets the acknowledge synchronizer, and the
core reset clears only its first stage, so that the core reset reaches
the front end through the second stage at a ``reg_clk`` edge.

5 Resets
========

``rst_n`` resets the core and ``reg_rst_n`` the register port front end.
Each asserts asynchronously and is released through its own two-flop
synchronizer, which ``scan_mode`` bypasses. Each reset must last at least
four cycles of the slower clock of its mode: 80 ns in functional mode and
160 ns in shift mode.

.. table:: Table 5. Effect of each reset

   ============================  =====================================================================
   Reset                         Effect
   ============================  =====================================================================
   ``rst_n`` alone               Registers return to their reset values, both buffers become empty,
                                 pending requests and counters clear. ``cell_ready`` is low during the
                                 reset, the outbound loop buses carry no valid, and inbound loop words
                                 are ignored and not counted. After it the mapper waits for a frame
                                 start and the loop for the start hold-off. A register transfer in
                                 progress ends as Table 6 gives. A memory test in progress is
                                 abandoned and the BIST registers return to zero.
   ``reg_rst_n`` alone           The front end's request, acknowledge and load-enable flops clear.
                                 ``reg_ack`` is low. A write that has reached the core completes, so
                                 the register holds the old or the new value. A read is abandoned.
                                 The core keeps running and keeps its registers, ``CLIPPED`` and its
                                 count included. A memory test in progress goes on.
   both                          Both effects. The first access after both resets end is served
                                 normally.
   ============================  =====================================================================

6 Requests that meet
====================

The following table gives the outcome wherever two requests can meet on
one register or resource, or states that the order is free.

.. table:: Table 6. Requests that meet

   ==========================================  ==============================================================
   Requests                                    Outcome
   ==========================================  ==============================================================
   register write during a symbol              the mapper uses the new mapper settings from the next accepted
                                               cell with ``cell_frame_start`` (Table 3), the loop its settings
                                               from the next buffer that it takes (Table 4); no symbol mixes
                                               two settings
   ``CONTROL.enable`` cleared in a symbol      the mapper takes no further cell; cells already taken are
                                               mapped; the symbol in the loop completes with its output pass
   write to ``DROPPED`` and dropped words      a dropped word that was on its bus before the cycle of the
                                               write's core access is never counted, and one from that cycle
                                               on is counted
   read of a counter as it counts              the value before or after the count; the order is free
   (``DROPPED``, ``SYMBOLS``, ``FRAMES``)
   dropped words on two buses in one cycle     both are counted, one cycle apart
   ``loop_sym_req`` and a buffer taken in      the pending count is unchanged
   one cycle
   ``loop_sym_req`` with 15 pending            the count stays at 15 and the request is lost
   ``cell_frame_start`` inside a symbol        the partial symbol is abandoned and its buffer is refilled from
                                               its first word with symbol 0 of the new frame
   ``_start`` inside an open window            the pass restarts at its first word (specification, section
                                               3.1 and 3.3)
   inbound word before its ``_start``          dropped and counted, also inside an open window
   ``rst_n`` in a transfer, ``reg_ack`` low    ``reg_ack`` stays low until the core is out of reset and has
                                               served the transfer, and a write then acts on the reset value.
                                               An acknowledge that the core gave just before the reset and
                                               that is already in the second stage of its synchronizer still
                                               raises ``reg_ack`` at the first ``reg_clk`` edge after
                                               ``rst_n`` asserts. The transfer is then held and served again
                                               as in the next row with ``reg_req`` high
   ``rst_n`` in a transfer, ``reg_ack`` high   where ``reg_req`` was low at the last rising ``reg_clk`` edge
                                               before ``rst_n`` asserts, ``reg_ack`` falls at the next edge
                                               and the transfer is complete. Otherwise ``reg_ack`` stays high
                                               through the reset, the transfer is served again after it, and
                                               ``reg_ack`` then falls. A write acts again on the reset value,
                                               a key write to ``BIST_START`` starts a new test, and a read
                                               returns the data read before the reset. Where ``rst_n``
                                               asserts near a ``reg_clk`` edge, either outcome can occur
   ``reg_rst_n`` during a register transfer    ``reg_ack`` falls; a write that reached the core completes, so
                                               the register holds the old or the new value; a read is
                                               abandoned
   both resets during a register transfer      the transfer ends as under ``reg_rst_n`` and the core is reset;
                                               the first transfer after both resets end is served normally
   read of ``CLIPPED`` whose core access       the value before the load
   falls in its load cycle
   ``loop_time_start`` inside the last         the count restarts with the pass, and ``CLIPPED`` is loaded
   iteration's open time window                once, with the count of the completed pass
   ``rst_n`` during a symbol                   ``CLIPPED`` and its count clear; the abandoned pass is never
                                               loaded
   BIST start with ``CONTROL.enable`` set,     refused (``BIST_STATUS.refused`` set, ``done`` cleared); nothing
   the loop busy or ``scan_mode`` high         else changes
   BIST start with a buffer full or filling    accepted when the other rules allow it; the held symbol is
                                               discarded
   BIST start during a test                    refused; the test goes on
   register write during a test                taken by the register; the datapath is held in reset until the
                                               test ends, so the setting acts after it
   ``rst_n`` during a test                     the test is abandoned, the BIST registers clear
   ``reg_rst_n`` during a test                 the test goes on
   ``scan_mode`` high during a test            the test is abandoned; the buffers take their functional
                                               requests at once (section 7)
   ==========================================  ==============================================================

7 Memory BIST
=============

The memory BIST (specification, section 6) tests the eight SRAMs
through the register port. It adds no pin and no clock.

To run it, clear ``CONTROL.enable``, wait until ``STATUS`` shows the
loop idle, write 0x0B157E57 to ``BIST_START``, and poll ``BIST_STATUS``
until ``busy`` is clear. A symbol still held in a buffer is discarded.
``busy`` stays set for 81,968 ``clk`` cycles (0.796 ms at 103 MHz,
0.683 ms at 120 MHz). The fields of ``BIST_STATUS`` are read as follows.

.. table:: Table 7. Reading BIST_STATUS after a start request

   ====  ====  =======  ====  ==============================================================
   busy  done  refused  fail  Meaning
   ====  ====  =======  ====  ==============================================================
   1     0     0 or 1   any   the test runs; ``refused`` set means a later request was refused
   0     1     0         0    the test completed and every SRAM passed
   0     1     0         1    the test completed; bits 15:8 name the SRAMs that failed and
                              ``BIST_FIRST`` the first fail
   0     1     1        any   as the two rows above; a request during the test was refused
   0     0     1        any   the last request was refused (``CONTROL.enable`` set, the loop
                              busy, a test running or ``scan_mode`` high); the flags and
                              ``BIST_FIRST`` belong to the last accepted test
   0     0     0        any   no test since the core reset, or the test was abandoned by
                              ``scan_mode``
   ====  ====  =======  ====  ==============================================================

SRAM 0 to 3 are ``u_buffer_a.u_sram_0`` to ``_3`` and 4 to 7
``u_buffer_b.u_sram_0`` to ``_3``. The background is 0 for solid and 1
for checkerboard, and the element is 1 to 5 as in the specification,
Table 10. ``BIST_START`` decodes bits 27:0 of the write data, as every
register of the map ignores bits 31:28 on writes. A read of
``BIST_STATUS`` returns the fields of one ``clk`` cycle, the core access
of the read.

While the test runs, the datapath is held in reset (specification,
section 6.6): ``cell_ready`` is low, the outbound loop buses carry no
valid, inbound loop words and ``loop_sym_req`` are ignored, and the
register port is served as usual. The start clears pending symbol
requests and the words dropped but not yet counted in ``DROPPED``.
After the test, the datapath starts as after a core reset: the mapper
waits for a frame start and the loop for its start hold-off of 13,114
cycles (two lanes). The SRAMs then hold
test data, which the mapper overwrites, since it writes every word of a
symbol before the loop takes it.
