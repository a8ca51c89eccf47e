.. ----------------------------------------------------------------
.. specification.rst
.. Tarvos-FB functional specification
.. ----------------------------------------------------------------

=======================================
Tarvos-FB frame builder specification
=======================================

1 Design
========

Tarvos-FB builds DVB-T2 8K symbols, in normal and extended carrier mode
for 8 MHz channels, for the second transmitter group of a MISO exciter or
for the first, and reduces their peak power with active constellation
extension (ACE), L1-ACE and tone reservation (TR). Cells arrive from the
interleaver at one per cycle at most. The carrier mapper places them with
the pilots into one of two symbol buffers in IFFT order. The loop
controller then streams the held symbol through the transform neighbor on
the east edge for one to three iterations. In each iteration the clipper
turns the returning time samples into residues, the neighbor transforms
the residues back, and the projection unit adds the returned corrections
to the cells that may move. A final output pass streams the symbol to the
neighbor for delivery. P1 is inserted downstream. The mapper fills the
other buffer meanwhile.

The design is one flat level, ``tarvos_fb``, clocked by ``clk`` at
103 MHz, with the register port front end on ``reg_clk`` at 50 MHz. The
parameter ``LANES`` (1 or 2, default 2) sets how many cells per cycle the
loop buses, the clipper and the projector carry.

The units are listed in the following table.

.. table:: Table 1. Units

   ====================  ===================  =====================================================
   Unit                  Instance             Function
   ====================  ===================  =====================================================
   Carrier mapper        ``u_mapper``         frame and carrier count, pilots, reserved tones,
                                              MISO inversions, Alamouti pairing, cell tags
   Symbol buffer A, B    ``u_buffer_a/_b``    four 1024x64 SRAMs each, capture and select
   Time-domain clipper   ``u_clipper``        magnitude, reciprocal root, residue, per lane
   Projection unit       ``u_projector``      ACE, L1-ACE and TR read-modify-write, per lane
   Loop controller       ``u_loop``           buffer roles, pass sequencing, loop bus registers
   Register port         ``u_regs``           reg_clk front end, crossing, register file
   Memory BIST           ``u_bist``           March test of the eight SRAMs through the buffers'
                                              functional ports (section 6), from release 1.5
   ====================  ===================  =====================================================

2 Frames and carriers
=====================

2.1 Frame structure
-------------------

A T2 frame holds N_P2 = 2 P2 symbols (symbol index l = 0 and 1) followed
by L_data data symbols (l = 2 to L_data + 1), as the DVB-T2 standard
(ETSI EN 302 755, section on the T2 frame structure) gives for 8K. L_data is the field
``FRAME.data_symbols``, where 0 is taken as 1. After the last data
symbol the symbol index returns to 0.

With ``CLOSING.closing_en`` set, the last data symbol of a frame
(l = L_data + 1) is its frame closing symbol, and ``FRAME.data_symbols``
counts it among the data symbols. The field is taken at the frame's
start with the other mapper settings (Tarvos-FB interface, Table 3), so
a write in mid-frame acts from the next frame. A frame of pattern PP8
never closes, and neither does a frame of the PP6 code, for which the
standard has no 8K closing figures: their last symbol is an ordinary
data symbol. With ``FRAME.data_symbols`` 0 or 1 and the field set, the
frame's only data symbol (l = 2) is its closing symbol. A frame that
``cell_frame_start`` cuts short before its last symbol has no closing
symbol. The field resets to off, and with it off every frame is built
as in release 1.9.

The standard ends a frame with a closing symbol in some combinations of
guard interval and pattern (section on frame closing pilots). The
public implementation from which the tables were transcribed (section
2.3) closes every 8K frame in every pattern but PP8, whatever the guard
interval. The standard's own list was not at hand, so the chip's
software decides per frame which frames close, and the block never
closes a PP8 frame, which covers either reading.

``cell_frame_start`` is high on the first cell of a frame. A cell with
``cell_frame_start`` high that arrives inside a symbol, a closing symbol
included, abandons the partial symbol. The buffer being filled then
restarts at its first word with symbol 0 of the new frame. After a core reset the mapper takes and
discards cells until one arrives with ``cell_frame_start`` high, and
builds from that cell on. ``STATUS.synchronized`` shows that such a cell
has been seen.

Every symbol, a restarted one included, begins with one setup cycle in
which the mapper loads all that depends on the symbol: its settings (at
a frame start), whether it is a closing symbol, the reserved set and
its offset, the scattered pilot phase, the reference generator's start
state and the PN chip, and clears the P2 partner flag and any cell held
for an Alamouti pair. Nothing of an
abandoned symbol carries into the next.

2.2 Carrier numbering and IFFT order
------------------------------------

Carriers are numbered k = 0 to K_max, with K_max = 6,816 in normal and
6,912 in extended mode, and K_ext = 48. Carrier k is placed in IFFT bin
b = (k - K_max/2) mod 8,192, so that the centre carrier lies at bin 0.
Buffer word w holds bins 2w (low half) and 2w+1 (high half). Bins that
hold no carrier are null cells (zero value, tag zero). The words whose
two bins both hold no carrier, 1,705 to 2,391 in normal mode and 1,729
to 2,367 in extended mode, are the null words of the mode. They depend
on K_max alone. The mapper writes every other word of a symbol, and no
pass reads or writes a null word of its symbol's mode. The loop sends a
null word as null cells, in the cycle in which it would send any other
word, and the mapper spends one cycle on each null word as if it wrote
it, so that no port moves by a cycle: ``fill_done`` rises exactly
N_null + 2 cycles after the mapper's last word write of the symbol,
where N_null is 687 in normal and 639 in extended mode. The last write
is the word of carrier K_max, or with MISO group 2 a word held for its
pair's second cell, which lands in the same cycle. What a null word holds in the buffer is not
defined.

2.3 Carrier types
-----------------

Each carrier of each symbol has exactly one type. The first rule that
matches in the following table gives it. Dx and Dy are the scattered
pilot pattern's separations (Table 3), and K_ext is 0 in normal mode.

.. table:: Table 2. Carrier types, first match

   ==========  =================================================  ==========================================
   Symbols     Rule                                               Type
   ==========  =================================================  ==========================================
   P2          k mod 3 = 0                                        P2 pilot
   P2          extended mode, k < K_ext or k > K_max - K_ext      P2 pilot (band)
   P2          k = K_ext + 1, K_ext + 2, K_max - K_ext - 2 or     P2 pilot (MISO edge)
               K_max - K_ext - 1
   P2          k = r + K_ext, r in the P2 reserved set            reserved tone with TR enabled, otherwise
                                                                  zero of class unchanged
   P2          k's pair partner is a P2 reserved carrier and k    P2 pilot (partner)
               is not
   P2          otherwise                                          cell (L1 or data)
   data        k = 0 or k = K_max                                 edge pilot
   data        (k - K_ext) mod (Dx Dy) = Dx (l mod Dy)            scattered pilot
   data        k in the pattern's continual set                   continual pilot
   data        k = r + s(l), r in the data reserved set, TR       reserved tone
               enabled
   data        otherwise                                          cell (data or dummy)
   closing     k = 0 or k = K_max                                 edge pilot
   closing     k mod Dx = 0                                       frame closing pilot
   closing     k = r + K_ext, r in the P2 reserved set, TR        reserved tone
               enabled
   closing     otherwise                                          cell (data, dummy or unmodulated)
   ==========  =================================================  ==========================================

The cells of a P2 symbol come in pairs on carriers 3m + 1 and 3m + 2, and
the pair partner of carrier k is k + 1 where k mod 3 = 1 and k - 1 where
k mod 3 = 2. A partner pilot replaces the one carrier of a pair whose
other carrier is reserved, so that no cell is left without its partner.
The reserved set of the data symbols is moved by s(l) = Dx (l mod Dy) in
normal mode and s(l) = Dx ((l + K_ext / Dx) mod Dy) in extended mode,
so that the reserved carriers follow the scattered pilots and never fall
on a pilot of any pattern. In PP1 to PP5 the two shifts are equal.

A frame closing symbol (rows "closing") has no continual pilots and no
scattered pilots of the l mod Dy rule. Every carrier with k mod Dx = 0
is a pilot. K_max and K_ext are multiples of every Dx, so the rule is
the same counted from the first carrier of extended mode. With TR
enabled the closing symbol reserves the P2 symbols' set at r + K_ext,
none of whose carriers is a multiple of any Dx. With TR disabled those
carriers hold cells.

The following table gives the scattered pilot patterns, as in the
standard (section on scattered pilots), with each pattern's count of
continual pilots and cells per data symbol and per frame closing
symbol. ``CONTROL.pattern`` selects one. With TR enabled a data symbol
and a closing symbol hold 72 cells fewer, and a closing symbol 72 active
cells fewer.

.. table:: Table 3. Scattered pilot patterns

   =======  ====  ====  ====  =====  ===============  ===============  ===============  ===============  ===============
   Pattern  Dx    Dy    Code  A_SP   Continual        Cells, normal    Cells, extended  Closing symbol   Closing symbol
                                     pilots, normal   mode             mode             cells N_FC,      active cells
                                     / extended                                         normal /         C_FC, normal /
                                                                                        extended         extended
   =======  ====  ====  ====  =====  ===============  ===============  ===============  ===============  ===============
   PP1      3     4     0     683    45 / 45          6,208            6,296            4,544 / 4,608    3,218 / 3,264
   PP2      6     2     1     683    46 / 50          6,214            6,298            5,680 / 5,760    5,238 / 5,312
   PP3      6     4     2     896    43 / 45          6,494            6,584            5,680 / 5,760    3,922 / 3,978
   PP4      12    2     3     896    46 / 48          6,498            6,588            6,248 / 6,336    5,662 / 5,742
   PP5      12    4     4     1,195  46 / 46          6,634            6,728            6,248 / 6,336    4,354 / 4,416
   PP6      24    2     5     1,195  0 / 0            6,674 (l even),  6,768 (l even),  none             none
                                                      6,673 (l odd)    6,767 (l odd)
   PP7      24    4     6     1,195  53 / 58          6,698            6,788            6,532 / 6,624    5,585 / 5,664
   PP8      6     16    7     1,195  47 / 52          6,698            6,788            none             none
   =======  ====  ====  ====  =====  ===============  ===============  ===============  ===============  ===============

A P2 symbol holds 4,398 cells in both modes, with TR enabled or not. The
cell counts of PP1 to PP5, PP7 and PP8, of the P2 symbols and of the
closing symbols are the standard's (its tables of available data cells),
as the public implementation carries them. A symbol has C_PS = K_max + 1
carriers (6,817 in normal and 6,913 in extended mode), and a closing
symbol holds C_PS less the pilots at every multiple of Dx from 0 to
K_max, which is N_FC (PP1 in normal mode: 6,817 - 2,273 = 4,544). Of
these, C_FC carry data and the other N_FC - C_FC are unmodulated
(section 2.5). With TR enabled N_FC - 72 cells remain, C_FC - 72 of
them active. The standard has no 8K
PP6. For that code the mapper builds the pattern's scattered pilots with
no continual pilots, which gives the alternating counts of Table 3, and
group 2 writes the odd symbol's last cell unchanged (section 2.5).

Amplitudes are in cell units, in which 512 stands for the unit power of
the data cells. Scattered and edge pilots and every pilot of a closing
symbol take A_SP, continual pilots
A_CP = 1,365 and P2 pilots A_P2 = 570. These are the block's constants. They follow the
boosting rules of the standard (section on pilot insertion) as far as this design could
state them, and were not compared with the standard's text.

The continual pilot sets, the two reserved sets and the frame-level PN
sequence are the standard's 8K values (sections on continual pilots,
tone reservation, P2 pilots and the reference sequence). They were
transcribed from a public implementation of the standard, the DVB-T2
pilot generator of GNU Radio's digital TV module (gr-dtv), which holds
the continual pilot groups in the 32K numbering and takes each index
modulo 6,528 for 8K. ``scripts/gen_tables.py`` holds them and writes
``rtl/fb_tables_pkg.sv`` and ``model/tables.py``. A pattern's continual
set holds the same carriers in both modes, not moved by K_ext, and
extended mode adds the extension-band carriers of the pattern (PP2 four,
PP3 and PP4 two, PP7 and PP8 five). The data reserved set and the P2
reserved set hold 72 carriers each.

Each set is held to the figures in the following table: its number of
entries, their sum, the sum of their squares and the CRC-32 (the IEEE
polynomial, as zlib computes it) of the ASCII text of the sorted indices
in decimal, joined by commas without spaces (for example
"116,255,285"). PP1 and PP5 have no extended additions.

.. table:: Table 4. Figures of the carrier sets

   ==============================  =======  ======  ==============  ========
   Set                             Entries  Sum     Sum of squares  CRC-32
   ==============================  =======  ======  ==============  ========
   PP1 continual, normal mode      45       122286  483586846       723DCAB0
   PP2 continual, normal mode      46       120546  487397430       E6C37FAF
   PP2 extended additions          4        27434   188159374       B47B7E8C
   PP3 continual, normal mode      43       124282  512277032       CC532C4D
   PP3 extended additions          2        13689   93695561        FB9C9EC5
   PP4 continual, normal mode      46       118320  484236162       402D6C13
   PP4 extended additions          2        13689   93695561        FB9C9EC5
   PP5 continual, normal mode      46       131861  543301855       C3D6C25B
   PP7 continual, normal mode      53       154596  673525280       2D0F0879
   PP7 extended additions          5        34307   235398623       9FD4FCF5
   PP8 continual, normal mode      47       142934  615264278       881FF535
   PP8 extended additions          5        34307   235398623       9FD4FCF5
   Reserved, data symbols          72       270855  1296890961      51C0A081
   Reserved, P2 symbols            72       251741  1334014545      F8F080B9
   ==============================  =======  ======  ==============  ========

The PN chips 0 to 256, as the ASCII text of 0 and 1 in chip order, have
the CRC-32 A47FB972. The first reserved carrier of a data symbol with TR
enabled is 111 + s(l): in PP7, 111, 135, 159, 183 for l mod 4 = 0 to 3
in normal mode and 159, 183, 111, 135 in extended mode; in PP8, 111 +
6 (l mod 16) in normal mode and 111 + 6 ((l + 8) mod 16) in extended
mode.

The map built by these rules gives the standard's counts of cells in
every pattern, mode, TR setting and symbol. The following rules were
taken from the public implementation and were not compared with the
standard's text, and no cell count decides them:

- the K_ext / Dx term of the extended-mode shift s(l), which changes
  which carriers are reserved in PP7 and PP8 only;
- the MISO group 2 inversion of continual pilots (section 2.4);
- the reference offset of normal mode and the P2 pilots' signs
  (section 2.4);
- which frames carry a closing symbol (section 2.1), and the closing
  symbol's pilots, inversions and reserved set (sections 2.3 and 2.4),
  of which the counts decide only the number of pilots and tones.

2.4 Pilot values
----------------

A pilot of amplitude A on carrier k of symbol l has the value
I = A (1 - 2 r(l,k)) m, Q = 0, where m = -1 for an inverted pilot of MISO
group 2 and m = 1 otherwise. The reference bit is r(l,k) = w(k + K_ext)
XOR pn(l) in normal mode and w(k) XOR pn(l) in extended mode, so that a
carrier at one frequency takes the same bit in both modes. w(n) is the
output bit of the generator x^11 + x^2 + 1 after n steps, from the
all-ones state (w(0) is the first output). pn(l) is chip l of the
standard's frame-level PN sequence (chips 0 to 31 are
01001101110000101010111101111011), of which the block holds chips 0 to
256, as many as the longest frame needs. The generator is defined in the
following table.

.. table:: Table 5. Reference generator

   ===========  =========================================================
   Item         Definition
   ===========  =========================================================
   State        11 bits s[10:0], all ones at w(0)
   Output w(n)  s[0] after n steps
   Step         s <= {s[0] ^ s[2], s[10:1]}, once per carrier
   ===========  =========================================================

With ``CONTROL.miso_group2`` set, these pilots are inverted (m = -1):

- a scattered pilot where floor(k / Dx) is odd;
- a continual pilot on a carrier with k mod Dx = 0 where k / Dx is odd,
  and no other continual pilot;
- an edge pilot in an odd symbol l, a closing symbol's included;
- a frame closing pilot where k / Dx is odd, but for the edge pilots,
  whose rule above holds at k = 0 and k = K_max;
- a P2 pilot with k mod 3 = 0 where k mod 6 = 3. The band, MISO edge
  and partner pilots of Table 2 are never inverted.

The continual pilot rule holds for every pattern. The public
implementation applies it in PP1, PP3, PP4, PP5 and PP8 and inverts no
continual pilot in PP2 and PP7, where 13 and 14 continual pilots lie on
such carriers with k / Dx odd. One rule for all patterns is the reading
of the standard taken here, and it was not compared with the standard's
text.

A closing symbol's pilots take the reference of the closing symbol's
own l, as every other symbol's do.

Pilots, reserved tones and null cells never move in the projector. A P2
reserved carrier with TR disabled is a zero of class unchanged, which
the projector does not move either.

2.5 Cells and Alamouti pairing
------------------------------

Each carrier of type cell takes the next input cell. Reserved tones are
written with value zero. With ``CONTROL.miso_group2`` clear the input
cell is written as it arrives. With it set, the cell positions of a
symbol are taken in pairs in carrier order, and the input cells e0, e1
of a pair are written as -conj(e1) at the first position and conj(e0) at
the second, so that I0' = -I1, Q0' = Q1, I1' = I0, Q1' = -Q0. A negated
-2,048 becomes 2,047. Each written cell carries the tag of its source
cell (e1 for the first position, e0 for the second), with the extension
flags computed from the written value. In a P2 symbol every pair of
positions lies on the carriers 3m + 1 and 3m + 2. A symbol with an odd
number of cell positions, which only PP6 has (odd l), writes its last
cell unchanged. A closing symbol pairs its cell positions in carrier
order like a data symbol, and N_FC and N_FC - 72 are even.

Of a closing symbol's N_FC cells, C_FC carry data and the other
N_FC - C_FC are unmodulated. With TR the symbol holds N_FC - 72 cells,
C_FC - 72 of them active, and as many unmodulated cells as without. The chip's frame mapper places the
unmodulated cells ahead of its frequency interleaver, so the block
cannot tell them by their carrier and takes all N_FC cells at its port
alike. The chip gives each unmodulated cell as a cell of kind data with
I = Q = 0. No iteration moves such a cell from zero, at its own carrier
in group 1 or at its pair partner's in group 2, where the pair writes
conj(e0) = 0 at the second position and -conj(e1) = 0 at the first.
Its class (Table 7) is ACE where the constellation is QPSK to
256-QAM, the cell is not rotated and ``ace_en`` is set, and unchanged
otherwise. By Table 9 an ACE cell moves on an axis only where d and x
are non-zero and of one sign, and x is zero on both axes, so the cell
keeps the value zero in every pass, whatever its extension flags, the
outer level or the correction. A TR correction acts on reserved tones
alone. A cell of kind dummy with value zero would keep it too, since
its class is unchanged.

2.6 Cell tags
-------------

Each 32-bit cell in the buffer is I[11:0], Q[23:12] and a tag [31:24].
The tag's fields are given in the following table.

.. table:: Table 6. Cell tag

   ======  =============  ==========================================================
   Bits    Field          Meaning
   ======  =============  ==========================================================
   25:24   class          0 unchanged, 1 ACE, 2 L1-ACE, 3 TR
   27:26   constellation  ACE: 0 QPSK, 1 16-QAM, 2 64-QAM, 3 256-QAM;
                          L1-ACE: 0 QPSK, 1 16-QAM, 2 64-QAM, 3 BPSK; else 0
   28      extend I       the cell may move outward on the I axis
   29      extend Q       the cell may move outward on the Q axis
   31:30   reserved       written as zero
   ======  =============  ==========================================================

The class is given by the first matching row of the following table. The
enables are those of ``CONTROL`` taken at the frame's start.

.. table:: Table 7. Class of a cell

   ====================================================================  ==========
   Cell                                                                  Class
   ====================================================================  ==========
   reserved tone, with ``tr_en``                                         TR
   kind L1 in a P2 symbol, constellation BPSK to 64-QAM, ``l1ace_en``    L1-ACE
   kind data, not rotated, constellation QPSK to 256-QAM, ``ace_en``     ACE
   anything else (pilot, null, dummy, rotated, BPSK data and others)     unchanged
   ====================================================================  ==========

For a cell of class ACE or L1-ACE, with outer level O of its
constellation (registers ``OUTER0`` to ``OUTER2``), extend I is set where
abs(I) >= O and extend Q where abs(Q) >= O. A BPSK L1 cell never has
extend Q. All other cells have both flags clear and constellation 0.

3 Loop
======

3.1 Symbol sequence
-------------------

The loop controller takes a full buffer when ``CONTROL.enable`` is set,
at least one symbol request is pending, and the start hold-off has
passed. ``loop_sym_req`` adds one request (saturating at 15) in each
cycle in which it is high. Taking a buffer uses one request and latches
the loop settings (Tarvos-FB interface, Table 4) for the whole symbol. After a core reset
the first buffer is not taken until 13,114 cycles (two lanes) or 25,402
cycles (one lane) have passed, so that a pass that the reset abandoned
has drained from the neighbor.

For each of N iterations (``CONTROL.iterations``, where 0 is taken as 1)
the controller:

1. sends the symbol on ``loop_sym`` in word order with
   ``loop_sym_final`` low;
2. after the last word, opens the time window and takes one time pass
   from its ``loop_time_start``; every sample goes through the clipper,
   and its residue leaves on ``loop_res`` exactly 8 cycles after the
   sample was on ``loop_time_data``, with ``loop_res_start`` on the first;
3. after the last residue, opens the correction window and takes one
   correction pass from its ``loop_corr_start``; the projector adds each
   correction to its buffer word;
4. when the last correction has been written, ends the iteration.

The time window opens in the cycle after the last word of the pass is on
``loop_sym``, and the correction window in the cycle after the last
residue is on ``loop_res``.

The controller then sends the output pass, with ``loop_sym_final`` high
in each of its words, and releases the buffer to the mapper. The loop is
busy (``STATUS.loop busy``) from the cycle in which it takes a buffer
until the cycle after the last word of the output pass has been on
``loop_sym``.

A ``_start`` inside an open window restarts that pass at its first word.
Corrections taken before a restart stay applied as far as their writes
were presented (section 3.3). An inbound word with ``_valid`` high that
is not taken is dropped and counted in ``DROPPED``: a word outside an
open window, a word inside an open window before its ``_start``, and a
word during the start hold-off. Words that arrive within six cycles of
the end of a core reset may or may not be counted. A ``loop_sym_req``
within six cycles of the end of a core reset may or may not be counted.
``loop_res_valid`` is high only for samples that were taken inside a
time window.

``loop_sym_frame`` is high in every word of the output pass of a symbol
that is symbol 0 of its frame, and low in every other word, the
iteration passes of that symbol included. Downstream, the
output pass of that symbol is the one with both ``loop_sym_frame`` and
``loop_sym_final`` high.

3.2 Clipper
-----------

The clipper handles each lane's sample (I, Q) alone, with the level L of
``CLIP.level`` latched for the symbol. A level of 0 turns clipping off.
The residue (rI, rQ) is computed as follows, in integers.

.. table:: Table 8. Clipper arithmetic

   ====  ==================================================================
   Step  Operation
   ====  ==================================================================
   1     p = I*I + Q*Q
   2     if L = 0 or p <= L*L, the residue is (0, 0) and the steps end
   3     n = floor(log2 p); s = n rounded down to even
   4     idx = p >> (s - 4) if s >= 4, else p << (4 - s) (16 <= idx <= 63)
   5     R = ROM(idx) = round(65536 / sqrt(idx))
   6     k = min((L*R) >> (2 + s/2), 4096)
   7     g = 4096 - k
   8     rI = -((I*g) >>> 12), rQ = -((Q*g) >>> 12), each limited to 2,047
   ====  ==================================================================

Here >> is a logical and >>> an arithmetic (flooring) right shift. k/4096
approximates L / sqrt(p), so the residue is the clipped sample less the
sample. The clipper's pipeline is 8 cycles from port to port, input and
output registers included.

3.3 Projector
-------------

For each correction (cI, cQ) of a bin, the projector reads the bin's cell
(I, Q, tag), computes the new value by the rules below for each axis a in
{I, Q}, and writes the cell back with its tag unchanged. G, E and T are
the latched gains, extensions and TR limit (Tarvos-FB interface, Table 4), and O is the
outer level of the cell's constellation.

.. table:: Table 9. Projection rules

   ==========  ================================================================
   Class       New value on axis a
   ==========  ================================================================
   unchanged   x
   ACE         d = (G_ACE * c) >>> 7. If the extend flag of a is set, d and x
               are non-zero and of one sign: x' = sign(x) max(abs(x),
               min(abs(x) + abs(d), min(O + E_ACE, 2047))). Else x' = x.
   L1-ACE      as ACE with G_L1 and E_L1
   TR          d = (G_TR * c) >>> 7; x' = x + d, limited to -T and T,
               where T = min(TR.limit, 2047)
   ==========  ================================================================

At two lanes a correction word holds both bins of a buffer word, and the
word is read and written once. At one lane the even bin's correction is
held for one cycle and the word is read and written once, after the odd
bin's correction. The write of a word falls a fixed number of cycles d
after the cycle in which its last correction was taken. d is 6, and
d mod 4 = 2, so that a read and a write never meet in one SRAM while the
pass is contiguous. The RTL asserts both rules.

A word is read and written only where the rules can change it. A null
word (section 2.2) and a word whose corrections are all zero (both bins
at two lanes, the applied bins at one lane) are neither read nor
written, and a word that the rules leave as it was read is not written
back. Every such word keeps its value, as the rules give. The zero case
rests on a TR cell never lying outside [-T, T]: the mapper writes every
reserved tone as zero, and every write of a TR cell is limited to the
symbol's T.

A correction ``_start`` inside an open window drops every
read-modify-write whose write has not been presented by the cycle in
which the new first word is taken, and a held even-bin correction. Those
words keep the values they had, so a restart never writes a word twice
in flight. At two lanes these are the words taken in the six cycles
before the restart, and at one lane the words whose odd bin was taken in
those cycles.

3.4 Clipped-sample count
------------------------

Release 1.2 adds the register ``CLIPPED`` (Tarvos-FB interface, Table
2), which gives the control software one figure a symbol for setting
``CLIP.level``. A sample is clipped when step 2 of Table 8 does not end,
that is L is not 0 and p > L*L. The count covers every sample taken in
the time pass of the last iteration of a symbol, over both lanes, so it
lies between 0 and 8,192. A ``loop_time_start`` that restarts the pass
restarts the count, so only the samples of the completed pass are
counted. With L = 0 no sample is clipped and the count is 0.

``CLIPPED`` is loaded once a symbol. It takes the count on the ``clk``
edge that ends the cycle in which the last residue of the last
iteration's time pass is on ``loop_res`` (``loop_res_valid`` high), and
reads the new count from the next cycle until the next symbol's load.
With ``CONTROL.iterations`` of 1, 2 or 3 (0 taken as 1), the count is
that of the first, second or third time pass. The earlier passes are
counted but not loaded. At one lane every sample is in lane 0 and the
count still covers the 8,192 samples of the pass.

A core reset clears ``CLIPPED`` and the count, and a pass that it
abandons is never loaded. A reset of the register port alone leaves
both unchanged. A read returns the value held in its core access, the
``clk`` cycle whose ending edge loads the read data, so a read whose
core access is the load cycle returns the count before the load.

4 Symbol buffers
================

Each buffer is four 1024x64 single-port SRAMs. Word w lies in SRAM
w mod 4 at address floor(w / 4). Write masks are all ones, the SRAMs'
own BIST inputs are inactive and ``A_DLY`` is 1. The memory BIST of
section 6 reaches the SRAMs through the same functional port, address,
write data and capture registers as the mapper, the loop and the
projector. The buffer roles follow the
sequence empty, filling (mapper), full, looping (loop controller) and
empty again. The mapper fills the two buffers in turn, starting with
buffer A, and the loop takes them in the same order.

In the low-power derivative (configuration ``tarvos_fb_lp``) each
1024x64 SRAM is two of the kit's 512x64 macros. Bit 3 of the SRAM
address (bit 5 of the buffer word) selects macro 0 or 1, and the other
nine bits address the word in it. Only the selected macro is enabled,
and the other keeps its enable, write and read inputs low. The read data
of the macro that was read pass to the capture register in the same
cycle as in the product, so every port, register and cycle of this
specification holds for the derivative. The derivative departs from
the requirements in two ways: it has sixteen 512x64 macros where the
requirements give the product eight 1024x64 macros, and it fills the
product's outline at about 59% of cells and macros where the
requirements start the product at 52% utilization. The product keeps
both.

5 Throughput
============

At two lanes one iteration takes about 13,114 cycles (4,096 words out,
404 cycles of the neighbor's latency past its pass length, the time
pass, 8 cycles of clipper and the correction pass with the projector's
drain), and three iterations with the output pass about 43,438 cycles.
The sustained workload measures the largest number of cycles from the
first word of a symbol's first iteration to the last word of its output
pass. The limit is 93,000 cycles, the shortest 8K symbol (guard interval
1/128).

6 Memory BIST
=============

Release 1.5 adds a memory built-in self-test (BIST), which tests every
word of the eight SRAMs at the core clock. It is started and read
through the register port (Tarvos-FB interface, section 7) and adds no
pin.

6.1 Access path
---------------

The BIST drives each buffer's functional write and read requests (write
enable, read enable, word and write data) through a select at the
buffer's inputs, ahead of the buffer's own address, write data and
control registers. Every access of the test therefore goes through the
registers, SRAM pins and read capture registers that the function uses,
and the comparison reads each buffer's read data after its capture and
select registers. The SRAMs' own BIST port (``A_BIST_*``) stays tied
off; the technology plan (release 1.5 section) gives the reasons.

6.2 Algorithm
-------------

The test is March C- run once for each of two data backgrounds. For a
background B, the value 0 of a word at SRAM address a is the pattern
D_B(a) and the value 1 its complement:

- solid background (B = 0): D_0(a) = all zeros;
- checkerboard background (B = 1): bit i of D_1(a) is (i mod 2) XOR
  (a mod 2), so that neighbouring bits of a word, and the same bit of
  neighbouring addresses, hold opposite values.

March C- is the following six elements, where up is ascending and down
descending address order, r0 a read that expects value 0, and w1 a
write of value 1:

.. table:: Table 10. March C- elements

   =======  =========  ==========  ==================================
   Element  Order      Operations  Operations per word
   =======  =========  ==========  ==================================
   M0       up         w0          1
   M1       up         r0, w1      2
   M2       up         r1, w0      2
   M3       down       r0, w1      2
   M4       down       r1, w0      2
   M5       up         r0          1
   =======  =========  ==========  ==================================

The BIST runs the six elements with the solid background and then the
six again with the checkerboard, and every SRAM ends holding the
checkerboard's value 0.

Each read is compared in two register stages. The buffer's read data
for a read requested in cycle t is compared in cycle t + 3, and its
mismatch bit is registered; the result stage takes it in cycle t + 4,
with the SRAM and address of the read counted by the BIST itself, not
taken from the buffer's registers.

6.3 Order and test time
-----------------------

All eight SRAMs are tested at once: the two buffers take the same
operation in the same cycle, and each buffer's operations run over its
4,096 words in word order, so that its four SRAMs take turns word by
word (word w is SRAM w mod 4, address floor(w / 4), as in section 4).
Each SRAM thus sees every element over its 1,024 addresses in the
element's order. One operation is issued each cycle. After the last
operation of each element the BIST waits 4 cycles, and the element and
background change at the end of the fourth, so that the last read of
the element reaches the result stage under its own element.

``busy`` reads 1 in exactly 2 x (10 x 4,096 + 6 x 4) = 81,968
consecutive ``clk`` cycles, the first being the cycle after the core
access of the accepted key write: 0.796 ms at 103 MHz and 0.683 ms at
120 MHz. The testbench measures the count (verification, release 1.5
section).

6.4 Faults
----------

A read whose data differs from the expected value in any bit is a fail.
The following table gives the fault classes of the SRAMs' cells,
decoders and read path that the test detects and those it does not.

.. table:: Table 11. Fault classes

   =======================================  ============  ==============================================
   Fault class                              Detected      Reason
   =======================================  ============  ==============================================
   Stuck-at 0 or 1, any bit of any word     yes           each bit is read as 0 and as 1 in each
                                                          background
   Transition fault, rising or falling      yes           M1 to M4 write each bit to the other value
                                                          and read it back in a later element
   Address decoder: two addresses that      yes           March C- with up and down orders; one address
   select one word, or one address that                   of an aliased pair reads the other's write
   selects no word or two words
   Coupling between words (inversion,       yes           the March C- coverage of unlinked two-cell
   idempotent, state), any bits of two                    coupling faults; the solid background runs a
   words of one SRAM                                      bit-oriented March C- on every bit
   Coupling between bits i and j of one     by type       Table 12
   word
   Read path stuck-at: capture registers    yes           each read data bit passes them as 0 and as 1
   and read data select gates
   Read select registers (one-hot select    no            scan tests them; a select stuck at 1 can leave
   of the capture banks)                                  every compare equal
   Low-power derivative: macro select       yes           each March element writes the two macros'
   decode, select register and select                     words of one local address at different
   gates of an SRAM                                       times, so a read of the wrong macro meets
                                                          a stale value; scan cannot see these faults,
                                                          since the macros' outputs are unknown in
                                                          capture
   Coupling between SRAMs                   no            the eight SRAMs are separate arrays
   Retention (data lost over time)          no            the test has no pause element
   Linked coupling faults, neighbourhood    no            beyond March C-
   pattern sensitive faults
   Faults of the SRAMs' own BIST port       no            the port is tied off and unused
   Timing faults beyond the core clock      no            the test runs at the core clock
   =======================================  ============  ==============================================

Within a word, a write changes every bit at once. A coupling fault is
taken to act on its victim after the write that sensitizes it, so the
victim ends at the forced or inverted value. With that model the test
detects the following, where an odd pair has i + j odd (bits that the
checkerboard sets to opposite values) and an even pair i + j even.

.. table:: Table 12. Coupling between bits of one word

   ==========================================  ===========  ===========
   Fault (aggressor i, victim j)               Odd pairs    Even pairs
   ==========================================  ===========  ===========
   State: j forced to 1 while i is 0, or to    yes          yes
   0 while i is 1
   State: j forced to 0 while i is 0, or to    yes          no
   1 while i is 1
   Idempotent: i rises and forces j to 0, or   yes          yes
   i falls and forces j to 1
   Idempotent: i rises and forces j to 1, or   yes          no
   i falls and forces j to 0
   Inversion: a transition of i inverts j      yes          yes
   ==========================================  ===========  ===========

A fault whose victim keeps the written value in the sensitizing write
(the write driver winning over the coupling) is seen only through its
state effects, and is not claimed.

6.5 Result
----------

Each SRAM has a fail flag, set by its first fail and kept until the next
accepted start or a core reset. The first fail of a test is recorded:
its SRAM (0 to 3 in buffer A, 4 to 7 in buffer B), its SRAM address,
its background and its element. Where both buffers fail in one cycle,
the SRAM of buffer A is recorded. ``fail`` is set when any flag is set.
A test that runs to its end sets ``done``; the fail flags and the record
then give the result. ``done`` belongs to the last start request: any
start request clears it, and the end of a test sets it, also in a cycle
with a refused request. ``refused`` tells whether the last start request
was refused.

6.6 Mode rules
--------------

A start request is a write to ``BIST_START`` whose bits 27:0 equal the
start key (Tarvos-FB interface, Table 2). A write whose bits 27:0 differ
from the key has no effect, so that no write of all ones starts a test.
The rules and their outcomes are given in the following table.

.. table:: Table 13. BIST mode rules

   ===========================================  ================================================================
   Event                                        Outcome
   ===========================================  ================================================================
   start request with ``CONTROL.enable``        accepted: ``busy`` is set, ``done``, ``refused``, the fail flags
   clear, the loop idle (``STATUS`` loop        and the record clear, and the test runs. A symbol held in a
   busy clear), no test running and             full buffer or being filled is discarded
   ``scan_mode`` low
   start request with ``CONTROL.enable`` set    refused: ``refused`` is set and ``done`` cleared; nothing else
                                                changes
   start request while the loop still sends     refused, as above; the loop completes its symbol
   a symbol after ``CONTROL.enable`` was
   cleared
   start request during a test                  refused: ``refused`` is set; the test goes on, and sets ``done``
                                                at its end
   start request with ``scan_mode`` high        refused, as above
   any write during a test                      the register takes it as at any time. The datapath is held in
   (``CONTROL.enable`` included)                reset during the test, so a new setting acts only after the test
   core reset (``rst_n``) during a test         the test is abandoned: every BIST register returns to its reset
                                                value, the buffers become empty and the datapath restarts as
                                                after any core reset
   register port reset (``reg_rst_n``) during   the test goes on; the front end's reset acts as in Tarvos-FB
   a test                                       interface, Table 5
   ``scan_mode`` high during a test             the test is abandoned: the buffers take their functional
                                                requests at once, the datapath's hold lifts at once through the
                                                synchronizer's bypass, and ``busy`` clears on the next ``clk``
                                                edge with ``scan_en`` low, with ``done`` clear. The fail flags
                                                and the record keep what they held, unless a shift replaces
                                                them. A core reset precedes function, as after any scan test
   end of a test                                ``busy`` clears and ``done`` is set in one cycle; the datapath's
                                                reset is released through its synchronizer two edges later
   ===========================================  ================================================================

While a test runs, the datapath (carrier mapper, loop controller,
clipper and projector) is held in reset, as under ``rst_n``: the mapper
takes no cell (``cell_ready`` low), the outbound loop buses carry no
valid, inbound loop words are ignored and not counted, and
``loop_sym_req`` adds no request. The register file, the register port,
the buffers' own registers and the BIST are not held. ``STATUS`` reads
zero in its synchronized, loop busy, buffer full and pending fields
while ``busy`` is set, and ``CLIPPED`` reads zero.

When the test ends, the hold is released through the datapath's reset
synchronizer, and the datapath starts as after a core reset: both
buffers are empty, the mapper waits for a cell with
``cell_frame_start``, and the loop waits for its start hold-off.
Pending symbol requests, the drops not yet counted in ``DROPPED`` and
``CLIPPED`` are cleared by the start. ``DROPPED``,
``SYMBOLS`` and ``FRAMES`` keep their values. Inbound loop words from
the cycle after the start's core access until two cycles after ``busy``
clears are ignored and not counted, and those of the following six
cycles may or may not be counted, as after a core reset. No symbol is
ever built from test data, since the mapper writes all 4,096 words of a
symbol before the loop takes it (section 2.2).

In scan mode the BIST's select at the buffers is off, so the SRAMs'
inputs take their functional values, and the BIST's flops are scan
flops in the chains like all others.
