.. ----------------------------------------------------------------
.. design_review.rst
.. Review findings on the plan and their fixes
.. ----------------------------------------------------------------

==================
Plan review record
==================

1 Scope
=======

The plan was read against the requirements before the RTL was written.
Each finding in section 2 was shown with a failing case, and the plan was
changed for it. A second reading added cases S1 to S6. Section 3 lists
the findings of the closure after the first signed-off layout, and
section 4 those of the power recovery of release 1.1, each of which
changed the design or its checks. Section 5 lists the findings of the
review of the release 1.2 ECO plan, which was read against only the
requirements, the specification and the plan before the patch was
written. No finding eases a requirement.

2 Findings
==========

The findings, their fixes and the test or run that covers each are
listed in the following table. A test name refers to a run of the
top-level bench (``+test=NAME``) described in the verification document.

.. table:: Table 1. Findings

   ====  ===================================================  ========  ==========================================  ==================================
   No.   Failing case                                         Severity  Fix                                         Covered by
   ====  ===================================================  ========  ==========================================  ==================================
   R1    An 8-bit tag could not hold nine cell kinds, a       medium    The tag holds class, constellation,         runs ``patterns_low``,
         3-bit constellation, the rotation flag and two                 extension flags and two reserved bits.      ``patterns_high`` and ``l1ace``:
         extension flags, so two cells no longer fit a                  Pilots, nulls, dummy, rotated and BPSK      every output pass is compared with
         64-bit word.                                                   data cells are class unchanged.             the model, which leaves class
                                                                                                                    unchanged bit-exact
   R2    At one lane bins 2w and 2w+1 arrive in consecutive   medium    The projector holds the even correction     every run at one lane
         cycles, both read the old word, and the second                 and reads and writes each word once. The    (``make bench-lanes1``) and the
         whole-word write undoes the first.                             RTL asserts one read-modify-write per       projector's assertions
                                                                        word and no SRAM conflict.
   R3    The output side had no frame marker, so P1           medium    ``loop_sym_frame`` marks the output pass    every run checks
         insertion loses alignment after a reconfiguration.             of symbol 0 of each frame.                  ``loop_sym_frame`` on each output
                                                                                                                    pass, ``windows`` also over
                                                                                                                    wrapped and cut frames
   R4    A core reset in mid-iteration left the neighbor's    high      Inbound passes are taken only inside a      run ``reset_core``
         pass in flight; late samples drove                             window opened by the controller, from
         ``loop_res_valid`` and late corrections were                   their ``_start``. Stray words are dropped
         written into a refilled buffer.                                and counted. The first pass after reset
                                                                        waits one iteration time.
   R5    A reset of either side during a register transfer    high      Only request, acknowledge and load-enable   run ``reset_transfer`` and
         could change crossing bits while the other side                flops are reset. Address and data flops     ``make reset-random``
         sampled them.                                                  load only while idle. A write that reached
                                                                        the core completes.
   R6    A clock root at the centre of the sinks reached      medium    The tree is rooted at the east pin between  ``make check-clocks`` over all
         channel A over about 4 mm, near the 2.7 ns limit.              the channels, with its trunk down the       sinks, every corner: 2.644 ns at
                                                                        east column.                                most (run final-5)
   S1    Nothing paced the output passes to the transmitted   high      ``loop_sym_req``, a registered one-cycle    runs ``workload`` and ``clipper``
         symbol rate, so the neighbor would drop about                  request from the neighbor per transmitted   (full buffers left without a
         every second symbol.                                           symbol. A symbol's first iteration starts   request); no first pass beyond the
                                                                        only on a pending request.                  requests seen
   S2    Clock insertion had only an upper limit, so a        medium    The port registers of both clocks get a     port-register insertion script at
         short ``reg_clk`` tree could pass block sign-off               target insertion delay, the neighbors'      every corner (``make check-clocks``);
         and fail hold against the neighbors.                           value, with tolerances, stated in the       met from run final-5 on (C1 in
                                                                        integration notes.                          section 3)
   S3    BPSK L1 cells could not receive L1-ACE.              medium    BPSK L1 cells are class L1-ACE with         run ``l1ace``: BPSK L1 cells moved
                                                                        constellation code 3, extended on I only.   on I, and Q beyond the outer level
                                                                                                                    left in place
   S4    Register writes had no defined point of effect.      medium    Mapper settings latch at each frame start,  run ``registers``: mapper settings
                                                                        loop settings when the loop takes a         written inside a frame, loop
                                                                        buffer.                                     settings between two iterations
   S5    Frame alignment after a core-only reset was          medium    After a core reset the mapper discards      run ``reset_core``: ``STATUS`` and
         undefined.                                                     cells until a frame start. A frame start    ``FRAMES`` read halfway through
                                                                        inside a symbol abandons it.                7,000 cells before the frame start
   S6    A front-end reset let address and write data         high      The front end loads them only from a        run ``reset_transfer``:
         change while the core sampled them.                            load-enable flop that resets to 0 and is    ``reg_rst_n`` every 5 ns of a
                                                                        set after the reset and a low acknowledge.  transfer, every settings register
                                                                                                                    read back
   ====  ===================================================  ========  ==========================================  ==================================

3 Closure findings
==================

The findings after the first signed-off layout (run final-3, sign-off run
signoff-4) are listed in the following table, with the run that covers
each fix. Runs are described in the run records.

.. table:: Table 2. Closure findings

   ====  ===================================================  ========  ==========================================  ==================================
   No.   Failing case                                         Severity  Fix                                         Covered by
   ====  ===================================================  ========  ==========================================  ==================================
   C1    The ``clk`` port registers reached 2.251 to          medium    The trunk is laid by script: a root at the  ``make check-clocks`` at every
         2.372 ns at the slow corner against the                        east pin, a region buffer per region in     corner, run final-5 on sign-off's
         neighbors' 2.4 to 2.7 ns, and the skew of 0.557 ns             the east column, branch buffers for the     parasitics: ``clk`` port registers
         left no room for a root delay (run final-3).                   registers, the port registers and each      2.465 to 2.541 ns, all sinks 2.268
                                                                        side of a split bank. Groups are balanced   to 2.644 ns, skew 0.376 ns
                                                                        by delay cells after the tree and again
                                                                        on extracted wires, where root delays
                                                                        centre the ports in the window.
   C2    The flow repaired hold to 0.1 ns on estimated        medium    The ECO stage extracts with the kit's       run signoff-6 on final-5: hold
         wires, and sign-off read +0.010 ns at the fast                 rules, scales each corner's capacitance as  +0.098 ns at the fast corner,
         corner on the write data of buffer B                           sign-off does, and repairs hold at the      against +0.090 ns in the flow
         (run signoff-4).                                               fast corner to 0.05 ns, in two rounds.
   C3    The scan test shifted the placed netlist, without    low       ``make scan-shift`` runs the final netlist  ``make scan-shift``: 8 chains,
         a capture cycle, so neither the tree nor hold                  in the team's simulator with one capture    one capture edge a pattern, seen
         repair nor the ECO was tested in scan.                         edge a pattern, against bits computed from  to fail on a tied D, SCD and SCE
                                                                        the Liberty functions.
   C4    Both inbound buses dropping for more than 16,383     medium    The backlog of second words has 16 bits     runs ``counters`` and
         cycles in a row saturated the drop backlog, and                and saturates only where ``DROPPED`` must.  ``drop_backlog``, which fail on
         ``DROPPED`` read 36,383 for 40,000 drops.                                                                  the earlier backlog
   ====  ===================================================  ========  ==========================================  ==================================

4 Power recovery findings
=========================

The findings of the power recovery of release 1.1 (plan, section 8) are
listed in the following table. Runs are described in the run record of
the power recovery.

.. table:: Table 3. Power recovery findings

   ====  ===================================================  ========  ==========================================  ==================================
   No.   Failing case                                         Severity  Fix                                         Covered by
   ====  ===================================================  ========  ==========================================  ==================================
   P1    Synthesis with inferred clock gates gated 108 bits   medium    Seven register sets get a ``clock_gate``    ``make equivalence-frozen``: the
         of the skid on ``cell_valid`` and no register with             wrapper on the union of their loads, with   synthesis netlist equals the
         an asynchronous reset, so the 533 flops that hold              ``scan_en`` as test enable; the registers   frozen RTL's register by register,
         in most cycles kept 4.4 uW each (runs cg-1 to                  keep their load enables.                    and the final netlist equals the
         cg-6).                                                                                                     frozen RTL, gates taken as enables
   P2    The gated netlist placed buffer A's write data       medium    Placement blockages over the gap between    global route overflow check of the
         registers in the gap between the back-to-back                  the macro columns and the gap between the   flow: 1 track (run gates-1)
         rows, and global routing overflowed by 347 tracks              back-to-back rows.
         on the column gap (run gates-0).
   P3    The address registers, one array written by four     medium    Each address register lives in the          sign-off ``rtl`` (run gates-2)
         processes on four gated clocks, read as a memory               generate block of its gate; the frozen-RTL
         cell in sign-off's RTL check, which failed (run                check maps the old names.
         gates-1).
   P4    Hold buffers took 4.61% of the cell area in          medium    The ECO takes the earlier hold buffers out  ``make check-hold`` at 3%,
         release 1.0, twice final-3's: three repairs                    once the tree is final, repairs hold once   sign-off hold at every corner
         against three trees (the macros' balance cells                 on it, reads the constraints on extracted
         stood during the first two), no buffer ever taken              wires, and repairs only missed ends.
         out, and padding of ends that met the margin.
   P5    The gated nets of the two banks that span two        low       Their branch buffers stand beside the gate  run tree-3: 42 balance cells after
         regions were built three levels deep (0.5 ns),                 and the gated net is left out of the        the tree instead of 79
         which set the balance aim and cost every other                 builder's list.
         group delay cells.
   P6    The root delay kept the first cell that widened the  medium    Each cell is tried, and each cell ahead of  ``make check-clocks``, run
         smaller margin, a 0.22 ns delay cell, and put the              the root is tried without, and the best     signoff-9: ports 2.542 ns, latest
         latest ``clk`` sink at 2.714 ns (run gates-4).                 move is made.                               sink 2.643 ns at the slow corner
   P7    With the ECO hold margin at 0.05 ns sign-off read    low       The ECO hold margin is 0.08 ns.             sign-off hold at the fast corner
         +0.029 ns at the fast corner, on an address bit                                                            (run signoff-9: +0.075 ns)
         of buffer B (run gates-5).
   P8    Placed by the flow, the pins of release 1.1 stood    medium    Every signal pin is placed at its release   ``scripts/pin_table.py`` on the
         up to 60 um from those of release 1.0 (run                     1.0 position; the scan stitcher no longer   final DEF of final-8: the same
         final-6), and with them frozen, chain 0 ended on               ends a chain on a flop that a macro feeds.  table as final-5; floorplan check
         an SRAM capture register, which the floorplan                                                              of the flow
         check counts as a synchronizer first stage.
   P9    The clipper's gate stood 300 um from its bank, its   low       A gate more than 100 um from the centre of  run signoff-9: 68 delay cells in
         bank set the balance aim 0.19 ns above the next                a bank in one region moves there.           the clock network
         group, and the clock groups took 86 delay cells
         (run final-7).
   ====  ===================================================  ========  ==========================================  ==================================

5 Release 1.2 ECO findings
==========================

The ECO plan (plan, section 9) and the new text of the specification
and interface were reviewed before the patch was written. The findings
are listed in the following table. Two serious findings did not hold
against the RTL of release 1.1, which the review did not see, and the
table gives the reason for each.

.. table:: Table 4. Release 1.2 ECO findings

   ====  ===================================================  ========  ==========================================  ==================================
   No.   Failing case                                         Severity  Fix                                         Covered by
   ====  ===================================================  ========  ==========================================  ==================================
   E1    One isolated pass with one iteration: if the         serious   None needed. The gate's enable includes     bench run ``clipped_single``: one
         clipper's gate opened only for stages 1 to 7, it               ``valid_q[8]``, so it is open in the load   symbol, one iteration, then a read
         would be closed on the load edge and ``CLIPPED``               cycle. The plan now names the enable.       of ``CLIPPED``
         would stay 0.
   E2    A read of 0x050 held in ``read_data_q`` by a         serious   None needed. ``read_data_q`` is held by     sign-off ``equiv`` and ``rtl`` of
         select at D would turn into the OR of the old and              the access clock gate, with no select at    the ECO configuration; the stage
         new count once ``CLIPPED`` loads.                              D. The stage checks the D cones first.      stops on a D cone with feedback
   E3    After the cut A to the new flops to B, B's scan      serious   B's scan input joins the ends whose hold    ECO stage's hold report; sign-off
         input has a new driver on a new leaf, and no step              is repaired.                                hold in mode shift
         repaired its hold.
   E4    The new leaves load their branch nets and the        medium    Every end is reported at the fast corner    sign-off hold at every corner on
         incremental route changes existing wires, so an                after the stage, and an existing end under  the ECO layout
         existing end can lose hold.                                    zero is repaired and listed.
   E5    28 new loads on the core reset and on ``scan_en``    medium    New buffers, seven flops each, on nets of   sign-off electrical (fanout) on the
         would pass the fanout limit of 8.                              the clipper's flops with room.              ECO layout
   E6    The nearest chain link may join two ``reg_clk``      medium    Only links between two ``clk`` flops are    ``make scan-shift`` on the ECO's
         flops, so shift would cross clocks without a                   cut.                                        final netlist
         lockup latch.
   E7    Equivalence with release 1.1 fails at ``scan_out``   low       The check holds ``scan_en`` and             own equivalence check against
         and on the new flops unless its setup says so.                 ``scan_mode`` at 0 and leaves the new       release 1.1 in ``make checks``
                                                                        flops unmatched.
   E8    Hold buffers were estimated at 34 for 71 ends.       low       Table 11 of the plan counts 66.             ``cells_added`` goal of the ECO
   E9    "Core access" could mean the cycle that sees the     low       Defined as the ``clk`` cycle whose ending   bench run ``clipped_load_read``
         request or the one that loads the read data.                   edge loads the read data.
   E10   "The edge after the last residue" could mean the     low       The interface uses the specification's      bench run ``clipped_load_read``
         edge that ends the residue's cycle or the next.                wording.
   E11   "Last symbol's last time pass" could mean the last   low       The field names the most recently           bench run ``clipped_iterations``:
         symbol sent or the last pass completed, and the                completed last-iteration time pass, and     reads in the correction passes
         counter row of Table 6 overlapped the load row.                the counter row names its counters.         show the previous count
   ====  ===================================================  ========  ==========================================  ==================================

6 Release 1.3 findings
======================

The plan of the 120 MHz grade (plan, section 10) was reviewed before
its flow changes were made, by a reviewer who had only the
requirements, the specification and the plan, and the kit's Liberty.
The findings are listed in the following table. G4 did not hold
against the layout that the change was tried on, and the fix that the
review proposed was taken anyway, because it also removes a level from
the tree.

.. table:: Table 5. Release 1.3 findings

   ====  ===================================================  ========  ==========================================  ==================================
   No.   Failing case                                         Severity  Fix                                         Covered by
   ====  ===================================================  ========  ==========================================  ==================================
   G1    Macros aimed 0.40 ns ahead of registers that         serious   The advance is 0.35 ns, counted from the    ``make check-clocks`` at every
         spread over 0.15 ns, with the balance's 0.06 ns                registers' aim of the balance, and the      corner (skew 0.483 ns at slow in
         step, can reach a skew of 0.605 ns at slow.                    plan budgets advance, spread and step.      run grade-4)
   G2    The read budget used 7.65 to 7.70 ns and summed to   low       Plan 10.2 gives 7.71 ns (Liberty at the     sign-off setup of both grades
         8.30 ns. The Liberty gives 7.71 ns at the tree's               tree's slew and the read net's load) and
         slew, so the path takes 8.32 ns before wires, and              8.32 ns, and states the reference of the
         the reference of the advance was not stated.                   advance and the common-path credit.
   G3    The plan counted 0.40 ns of hold gained at the       low       Plan 10.3 gives the gain per corner and     ``make check-hold`` (hold buffers
         macro inputs, but hold is repaired at fast, where              the measured count of hold buffers, and     0.96% of cell area in grade-4)
         the advance scales to about 0.15 ns.                           counts on no reduction in the budget.
   G4    A fanout split in the tree stage left 76 to 339      serious   The split adds no level: a net over the     global route overflow check before
         tracks of overflow in an earlier trial (plan, 7.1).            limit gets a copy of its driver on the      detailed routing (2 tracks in run
                                                                        same input where that net has room.         grade-4, limit 20)
   G5    ``make equivalence-frozen`` compares against the     serious   It compares against the release 1.2 RTL,    ``make equivalence-frozen`` in
         release 1.0 RTL, which has no ``CLIPPED``, so it               the sources of its commit with its RTL      ``make checks``
         must fail on the 1.3 netlist.                                  patch.
   G6    Static IR drop was called independent of the         low       Plan 10.4 says that each grade's drop is    sign-off ``ir`` of both grades
         period, but it follows the power, about 1.17                   computed from its own power.
         times higher at 120 MHz.
   ====  ===================================================  ========  ==========================================  ==================================

7 Release 1.4 findings
======================

The plan of the compact derivative (plan, section 11) was reviewed by a
reviewer who had only the requirements, the specification, the
interface and the plan, and the kit's views. The review was made after
the trial layouts compact-1 to compact-14 and the flow changes that
they led to, not before them, so its findings were checked against
compact-14 and, where they held, fixed in the plan, in a check or in
the records. The layout was not changed for them. The findings are
listed in the following table.

.. table:: Table 6. Release 1.4 findings

   ====  ===================================================  ========  ==========================================  ==================================
   No.   Failing case                                         Severity  Fix                                         Covered by
   ====  ===================================================  ========  ==========================================  ==================================
   H1    The overflow check counted a report that no route    serious   The check reads the last route of the       ``scripts/route_overflow.py``,
         wrote as no overflow, with nothing positive from               stage in its log: an overflow that it       seen to fail on a log whose last
         the last route.                                                reports is counted, and a stale or          route reports 4 tracks and on a
                                                                        missing report counts as none only when     log without the route; compact-14
                                                                        that route reports none and the stage       and final-9 read 0
                                                                        went on.
   H2    The plan gave one strap offset. The second supply    serious   Held: the VSS strap at 868.68 um stands     sign-off ``ir`` and ``routing``
         stands half a pitch on, inside the 850.24 to                   in the gap. Plan 11.5 now says so. The      (compact, 0.041% drop, no
         893.28 um gap, so "none stands in the gap" was                 route closed with it; the layout was not    overflow before detailed routing)
         false.                                                         changed.
   H3    The new branch rule leaves a clock gate driving      serious   Measured: 0.169 ns at slow on sign-off's    sign-off ``electrical`` and
         about 340 um of clock wire; estimated 0.36 to                  parasitics at the far branch's input.       ``clocks``; plan 11.6
         0.43 ns of edge at slow.                                       No change.
   H4    The plan gave no port-register range, latest sink    serious   Plan 11.6 gives ``make check-clocks`` of    ``make checks VARIANT=compact``
         or skew of compact-14, and the last figures (port              compact-14 at every corner on sign-off's
         registers 1 ps inside the window, skew 0.642 ns)               parasitics: ports 2.445 to 2.602 ns,
         failed.                                                        skew 0.430 ns at slow.
   H5    The branch rule is positional, and the product's     serious   No product gate stands east of the stack    ``make product-unchanged``
         east column holds split banks, so its tree may                 (the projector's, the east-most split
         change.                                                        gate, stands at x 1,361 um); the DEF
                                                                        comparison shows the tree unchanged.
   H6    ``make product-unchanged`` had no result and no      serious   The product's final DEF of this release     ``make product-unchanged`` in
         anchor to final-9.                                             equals final-9's (SHA-256 c03e1b5c...,      ``make checks`` of the product
                                                                        727,001 lines); the check rebuilds the
                                                                        release 1.3 commit in a clean folder.
   H7    ``check-utilization`` holds at most 65%, and the     serious   Each layout has its own limit (68% for      ``make checks VARIANT=compact``
         derivative's layout is about 66%.                              the derivative, 66.3% measured), and the
                                                                        derivative runs every own check.
   H8    The derivative has no locked limits of its own and   serious   The lock holds its limits (the product's    ``signoff run --only lock``
         departs from the floorplan rule.                               without the die-area goal); its own
                                                                        configuration adds the slot's area.
   H9    The east-edge loop pins move, and the neighbour      serious   The derivative's pins are new by the        integration, section 14
         must meet them.                                                compact slot's own pin order; the pin map
                                                                        is given to the chip in the integration
                                                                        sheet.
   H10   The gap's overflow history mixed two readings of     serious   Every trial was read again with the         plan 11.2 and the run record
         the report.                                                    corrected check; plan 11.2 and the run
                                                                        record give one reading.
   H11   Row 3 grows by 73%, not 55%.                         minor     Corrected.                                  plan 11.2
   H12   The route budget's pitch differs from the kit's      minor     Not held: the project's tracks are 0.48     ``flow/tracks.tcl``
         track grid.                                                    um across and 0.42 um along the rows.
   H13   Plan 7.1 says the gaps keep all Metal2 tracks, yet   minor     Plan 11.2 says what each layout gets: the   ``make product-unchanged``
         a new setting was needed.                                      product derates the gap within channels;
                                                                        the setting acts only in the derivative.
   H14   The region table leaves out the west column.         minor     Plan 11.3 notes it (129 um2).               plan 11.3
   H15   The IR estimate cited the wrong section and left     minor     Plan 11.5 gives the measured drop and the   sign-off ``ir``
         the feed-point file unnamed.                                   layout's own ``power.toml``.
   H16   No hold figure of the derivative.                    minor     Plan 11.10 gives hold slack and the hold    ``make check-hold``
                                                                        buffer share.
   H17   North margin 18.18 um against the product's          minor     Corrected.                                  plan 11.1
         17.46 um.
   H18   The clock figures did not say which parasitics.      minor     Plan 11.6 says it for each figure.          plan 11.6
   ====  ===================================================  ========  ==========================================  ==================================

The review also noted that the SRAM LEF carries antenna data, which
plan 7.1 said it lacks. Plan 7.1 is corrected, and the diodes at the
macro pins stay.

8 Release 1.5 findings
======================

The memory BIST (specification, section 6; interface, section 7; plan,
section 12) was reviewed before any of its RTL was written. The
specification, interface and plan sections were committed first
(commit 02590a5), and two reviewers who had only the requirements,
those documents and the kit's views of the SRAM and the cells worked
through them independently. The findings were then fixed in the
documents and the design, and the RTL was written after. The findings
J1 to J12 come from one reviewer and K1 to K12 from the other; where
both found one fault, the table gives it once. They are listed in the
following table.

.. table:: Table 7. Release 1.5 findings

   ==========  ===================================================  ========  ==========================================  ==================================
   No.         Failing case                                         Severity  Fix                                         Covered by
   ==========  ===================================================  ========  ==========================================  ==================================
   J1, K3      The failing SRAM and address came from buffer A's    serious   The BIST counts the SRAM and address of     ``bist_stuck``, ``bist_each_sram``
               select and address registers, which are under test.            each read itself (result counter), and
               With a select bit of buffer A stuck at 0 a fail set            each buffer is compared on its own read
               no flag, and ``done`` with ``fail`` clear read as a            data; ``fail`` is the OR of the flags.
               pass; a stuck address bit of buffer A moved buffer             Table 10 no longer claims the select
               B's recorded address.                                          registers (scan tests them).
   J2, K1      The run procedure cleared ``CONTROL.enable`` and     serious   A start is accepted with a buffer full or   ``bist_refused`` (refused with
               waited for no buffer full, but with the enable                 filling; the held symbol is discarded.      ``enable`` set and a buffer full;
               clear the loop never takes a full buffer, so every             Refusal only for ``enable`` set, the loop   accepted with it clear)
               start was refused until ``rst_n``.                             busy, a test running or ``scan_mode``.
   J3, K2      ``STATUS.loop busy`` had no stated end. Had it       serious   The specification (3.1) defines it: set     ``bist_refused`` (start while the
               cleared at the last read request, a start one cycle            until the cycle after the last output word  loop sends its output pass)
               later would cut the output pass in flight.                     has been on ``loop_sym``, as the RTL does.
   J4, K4      The plan gave power headroom at 103 MHz only; at     serious   The 120 MHz grade's goal is 13.4 mW, so     sign-off ``goals`` of the 120 MHz
               120 MHz 11.49 mW stood against 11.5 mW.                        1.91 mW remain. Plan 12.6 states both.      configuration
   J5          The compare shared its start with the buffer read    serious   The mismatch is registered in the compare   ``make path-classes`` class
               path (+1.483 ns at 8.333 ns) and added about 1.46              cycle and the flags and record load a       ``bist_compare`` at both periods
               ns of logic and fanout, leaving about +0.02 ns.                cycle later; the wait after each element
                                                                              is 4 cycles (81,968 cycles in all).
   J6, K5      A start cleared the loop's drop backlog and pending  minor     Stated in the specification (6.6) and the   ``bist_during``, ``bist_resets``
               requests without a word in the documents; the                  interface (7). The datapath's status and
               datapath's reset reached the live counters through             events enter the register file through an
               untimed clear arcs.                                            AND with NOT ``busy`` (timed).
   J7, K7      ``refused`` and ``done`` both held, so a refused     minor     Any start request clears ``done``; the      ``bist_refused``, ``bist_during``
               start after a passed test read as a pass.                      interface gives the decode as a table.
   J8          The specification said any other value has no        minor     Both say bits 27:0 are decoded.             ``bist_refused`` (bits 31:28),
               effect; the interface ignored bits 31:28.                                                                  ``registers`` (all-ones writes)
   J9, K10     The within-word coupling claims rested on an         minor     The specification states the fault model    ``bist_coupling``,
               unstated write model and were wrong either way.                and gives the claims by fault type (Table   ``bist_undetected``
                                                                              11).
   J10, K9     The area table left out the select tree, buffers     minor     Table 24 recomputed with Liberty areas      layouts of release 1.5, cell area
               and return nets; the route count left out the                  (12,540 um2 with the review's additions);   in the sign-off runs
               return nets and the derivative's 80-track gap.                 route counts include the mismatch bits.
   J11, K8     Test-time endpoints, the compare latency, the        minor     The specification fixes busy for 81,968     ``bist_clean`` (measured time),
               element update and a start with ``scan_mode`` high             cycles from the cycle after the accepted    ``bist_scan``
               were open to two readings.                                     write, the compare at t + 3 and t + 4, the
                                                                              element change at the end of the wait, and
                                                                              refusal with ``scan_mode`` high.
   K6          The abandonment by ``scan_mode`` was described two   minor     The hold lifts at once through the          ``bist_scan``
               ways.                                                          synchronizer's bypass; ``busy`` clears on
                                                                              the next edge with ``scan_en`` low.
   K11         Power during a test was not estimated; the           minor     Plan 12.6 gives an estimate of about 14 mW  not measured
               datapath's gates open in reset.                                at 103 MHz; no goal covers test mode.
   J12, K12    6.4e-14 pF; the Liberty gives 0.064 pF. A table      minor     Corrected; the cause of the read-net        plan 10.2
   Plan 10.2   number was wrong.                                              buffers in base-120 was not traced, and
   read the                                                                   the read nets stay kept from repair.
   SRAM's
   ``A_DOUT``
   limit as
   ==========  ===================================================  ========  ==========================================  ==================================

9 Release 1.6 findings
======================

Release 1.6 widens the column gap, takes the rows out of it and shares
the tie cells (plan, section 13). The plan section was written from the
release 1.5 layouts and global-route trials and committed first (commit
94ab378). One reviewer who had only the requirements, the plan and the
kit's LEF and Liberty files then worked through it. The plan was fixed
(commit 12269b5). The layout flow of the release and the gap trials
had landed before that fix (commits 13f7992 to d374bf4, trials gap-1 to
gap-12), so the trials and part of the flow preceded the plan's
corrections; the release layouts final-12 and compact-17 were built
after it. The findings are listed in the following table.

.. table:: Table 8. Release 1.6 findings

   =====  ===================================================  ========  ==========================================  ==================================
   No.    Failing case                                         Severity  Fix                                         Covered by
   =====  ===================================================  ========  ==========================================  ==================================
   L1     The gap check read Metal2 and Metal4 over the        serious   ``make gap-usage`` reads to twelve gcell    ``make gap-usage`` in ``make
          stack only. Above the mouth the product's strap at             rows above the stack, fails over 90%, and   checks`` (failed on final-11);
          871.68 um feeds every rail with a via stack, and               failed on the 1.5 database. Trial gap-11    trials gap-11 and gap-12
          the wires that leave the gap meet it there. The                found 30 of 30 tracks at 871.20, 1785.60
          check's own failure could no longer occur.                     um; the rows under that strap are held off
                                                                         for five gcell rows above the mouth.
   L2     No route of the chosen setup was reported, and no    minor     The limit is 90% per gcell, and plan 13.2   plan 13.5, trial gap-11 and the
          limit was stated.                                              and 13.5 give the worst gcell of each       release layouts
                                                                         layout.
   L3     The net names of the straps in the gap disagreed     minor     The final DEFs name the strap at the        hand-off supply pin comparison
          with plan 11.5, and the product's west column                  offset VSS; plan 11.5 had the names the
          depends on a strap that the grid adds.                         other way and is corrected. Plan 13.4
                                                                         lists the west column's added VDD strap;
                                                                         the hand-off lists every supply pin that
                                                                         differs from release 1.5.
   L4     In the derivative a strap at 905.88 um stood 1.32    serious   The derivative's gap is 849.76 to 900.00    trial gap-8 (worst gcell 80%),
          um inside the 57.44 um gap; its via stacks block               um (50.24 um); the strap clears it by       release layout of the derivative
          the gap's edge column.                                         3.38 um. Trial gap-7 had shown the edge
                                                                         column at 97 to 100% in 9 gcells.
   L5     D = 90 um does not hold for every pin: an            minor     ``make check-ties`` holds each tie net's    ``make check-ties`` (failed on a
          ``A_BIST_ADDR`` pin's own ratio of 68.93 leaves                routed wire to the allowance of its         wire-per-gate input of ratio 75)
          131.6 um of wire, the smallest logic gate 109.2 um,            weakest pin besides the span.
          and eight pins on a ring need exactly 2D.
   L6     Later stages move tie cells and loads; a group       minor     Groups are formed 10 um inside D (the span  ``make check-ties`` on both final
          formed at D fails at the first move.                           includes the tie cell), and the sharing     DEFs
                                                                         runs again after each stage that splits
                                                                         the tie nets.
   L7     Sections 4.2, 7.1, 11.2, 11.6 and 12.5 kept release  minor     Marked as figures of earlier releases,      plan 13.5 (clock tree)
          1.5 figures; 11.6 tied the product's tree to the               with section 13 for release 1.6. The
          stack's east edge at 1,649.44 um.                              projector's gate stays west of the new
                                                                         edge at 1,684.48 um.
   =====  ===================================================  ========  ==========================================  ==================================

The reviewer worked through the gap geometry, the tie counts and areas,
the load of a tie net, the IR drop of the cut rails, the clock tree with
the moved macros and the derivative's slot, and found them sound.

10 Release 1.7 findings
=======================

Release 1.7 leaves out the SRAM accesses that change no buffer word and
no port value (plan, section 14). The plan section, with its census,
was committed first (commit 4c24926), before any RTL of the release.
One reviewer who had only the requirements, the plan and the SRAM's
Liberty then worked through it, and the plan was corrected before the
RTL was committed. The findings are listed in the following table.

.. table:: Table 9. Release 1.7 findings

   =====  ===================================================  ========  ==========================================  ==================================
   No.    Failing case                                         Severity  Fix                                         Covered by
   =====  ===================================================  ========  ==========================================  ==================================
   M1     Where the carrier mode is captured was not stated.   serious   The mode is the mapper's active setting,    ``make access-scoreboard`` (16
          If a cell of the next frame changed it during the              which loads only when a symbol starts from  runs; fails on a copy that takes
          null-word phase, the stream would read 48 words                the waiting state, so a queued cell of the  the staged mode); the power-up
          that this symbol never wrote; the assertions read              next frame cannot change it (plan 14.2).    runs in both orders; the
          the same flag and could not see it.                            An independent written-word scoreboard      differential run catches that
                                                                         checks every pass read, and runs change     copy only with the extended
                                                                         the mode in both directions.                frame first
   M2     The per-access totals miss the 11.5 and 13.4 mW      serious   Stated in plan 14.6 with the expected       README and the ``tool:`` row of
          goals (about 14.4 and 16.7 mW), and the plan did               totals; the misses stay open with their     ``tb/pending``
          not say so.                                                    figures.
   M3     The 8.78 mW figure was offered as a bound: it is     serious   Plan 14.1 gives 8.90 mW for extended mode   integration, section 16
          normal mode only, a symbol mean, at the typical                and calls every figure an estimate; the
          corner, and the memory test was still given as                 integration document gives the peaks of a
          3.4 mW (plan 12.6).                                            correction pass and of a memory test, and
                                                                         the fast corner's figures.
   M4     Rule 3 was shown for TR cells only. If ACE or        serious   No fault: the rule never pulls an ACE or    ``moved_exact`` assertion; the
          L1-ACE limits pulled a cell in, a skipped write                in (specification, Table 9: the larger of   differential run
          would lose it.                                                 abs(x) and the limited sum), and moves
                                                                         only a cell strictly inside its bound, so
                                                                         each move changes the cell (plan 14.2,
                                                                         now stated).
   M5     The SRAM read at 8.333 ns (+0.070 ns) moves with     serious   The read at 8.333 ns is a gate of the       sign-off of tarvos_fb_120 on the
          each rebuilt tree (-0.039 and -0.120 ns in the last            release, with a named fallback (macro       release layout
          two releases); the plan gave no fallback.                      clock advance 0.40 ns, or an ECO).
   M6     The plan did not say whether the release is an       serious   A new frozen RTL; ``make                    ``make equivalence-frozen``
          ECO or a new frozen RTL; the frozen check against              equivalence-frozen`` points at the release
          43e3587 cannot pass, and 97aab5a was named as the              1.7 RTL commit. The RTL of 97aab5a equals
          1.6 RTL.                                                       that of 43e3587 (no difference in rtl/).
   M7     The decodes were put in the class "SRAM inputs";     minor     ``make path-classes`` reports "buffer       ``make path-classes`` on the
          their path ends at the request registers and the               requests" and "projector" as classes.       release layouts
          address gates' enables, which no class reported.
   M8     No write enable was given for one lane or for a      minor     Plan 14.2: both cells are in the lanes in   ``moved_exact``, ``null_write``;
          skipped null word.                                             the same cycle at both lane counts; the     differential run at one lane
                                                                         enable is the last-stage valid and the OR
                                                                         of the flags; a skipped word enters with
                                                                         its apply flags clear.
   M9     The census leaves out the data pins' energy, and     minor     Stated: the data pins are in sign-off's     plan 14.1
          a skipped write could still load the write data.               and ``make sram-power``'s figures; the
                                                                         write data register loads only on a write
                                                                         request.
   M10    The restart rule that rules 2 and 3 need was not     minor     Plan 14.2 states it: every write not        differential run (``restarts``,
          stated.                                                        presented by the new first word is          ``clipped_restart``)
                                                                         dropped.
   M11    "Table 8" pointed at a plan table, and "applied      minor     Cited by document and section; the term is  plan 14.1
          corrections" was not defined.                                  defined as the raw port values, the held
                                                                         even bin included.
   M12    Mutants that only add an access survive the locked   minor     Survivors are listed in verification,       sign-off's mutants; the
          bench.                                                         section 16, and answered by the             access-count check
                                                                         access-count check; neither the design nor
                                                                         the draw is changed.
   M13    The 8.0 mW goal passes on the bench's data only.     minor     Plan 14.6 says so and reports the figure    README, plan 14.6
                                                                         that does not rest on the data.
   M14    The four-state run filled the mode's edge words      minor     A second power-up run in the other order    ``make xcheck-power``
          before the normal frame, and the SRAM model's                  (normal, then extended); the bench's SRAM
          power-up content was not stated.                               model powers up unknown in four states.
   M15    The derivative's area margin is thin (1,565 um2).    minor     Plan 14.5 estimates about 1,200 um2 with    cell area of the release layouts
                                                                         buffers and names the fallback.
   =====  ===================================================  ========  ==========================================  ==================================

One cell of the census table was taken for an error (806.8 words): it is
the mean of the counts, not the difference of two rounded means.

11 Release 1.8 findings
=======================

Release 1.8 builds the standard's 8K carrier map (plan, section 15). The
specification's sections 2.1 to 2.5 and the plan section were committed
first (commit 6f862db), before any RTL of the release. One reviewer who
had only the requirements, the data sheet of the transcribed map and
the landed specification, interface and plan then rebuilt the map from
the sheet and from Table 2 of the specification and worked the cases
through it. It found every count of Table 3 and the P2 count, no cell
of group 2 left without its partner, no reserved carrier on a pilot in
any pattern, mode or l mod Dy, no P2 reserved carrier sharing a word
with a cell, and 84,398 cycles a symbol at one lane. The findings are
listed in the following table, and the plan and specification were
corrected before the RTL was committed.

.. table:: Table 10. Release 1.8 findings

   =====  ===================================================  ========  ==========================================  ==================================
   No.    Failing case                                         Severity  Fix                                         Covered by
   =====  ===================================================  ========  ==========================================  ==================================
   N1     Counts cannot see a wrong or stale reserved          medium    Specification 2.1 states that every symbol  ``make count-check`` (every
          offset: every offset is a multiple of 3, so a P2               restarts its walk state (offset, phase,     written word against the model);
          symbol holds 4,398 cells with any of them, and                 reference, partner flag, held pair cell)    run ``map_sequence``
          PP7 normal with TR gives 6,626 with any s(l). No               in its setup cycle, an abandoned symbol's
          run changed settings between frames or abandoned               restart included. The count check also
          a symbol at l mod Dy not 0, so a stale offset                  compares every word that the mapper writes
          after an abandon or a mode change would pass.                  with the model's. A new run changes mode,
                                                                         pattern and TR between frames that end at
                                                                         l mod Dy not 0, and abandons a data symbol
                                                                         and a P2 symbol with a pair held.
   N2     The specification gave neither the sets nor any      medium    Specification 2.3 gives each set's entry    ``make table-check``
          figure to hold them to, and did not state the                  count, sum, sum of squares and CRC-32, the
          scattered pilots' amplitude.                                   PN chips' CRC-32 and the first reserved
                                                                         carrier of PP7 and PP8 by l mod Dy, and
                                                                         gives scattered pilots A_SP.
   N3     The mapper class of plan 15.3 left out the offset    medium    The class takes every path that ends at a   ``make path-classes``
          register, the reference and phase start loads, the             register or clock gate enable of the
          partner flag and the pilot value.                              mapper and starts at a register. An
                                                                         endpoint in no named class still falls in
                                                                         ``clk_all``, so no check of unclassed
                                                                         endpoints was added.
   N4     The mapper's timing at 8.333 ns rested on no         medium    Both layouts were built from the new RTL    ``make path-classes`` on the
          figure, with +0.157 ns of slack left in release                before it was committed (trials final-14    release layouts; sign-off of
          1.7.                                                           and compact-19): setup +0.186 ns at         ``tarvos_fb_120``
                                                                         8.333 ns. Fallback, unused: the k + 1
                                                                         compare one carrier earlier, into a
                                                                         register.
   N5     The area estimate came from a generic mapping and    medium    Whole-block synthesis at release settings   cell area in sign-off of each
          did not fit the stated 2% spread; the fallback                 and both layouts before the RTL commit.     release layout
          covered the derivative alone.                                  Sign-off then gave the derivative 422,922
                                                                         um2 (the hold check's figure, 416,728 um2,
                                                                         leaves out antenna diodes and other
                                                                         physical-only cells), so the derivative
                                                                         recovers area before its tree-stage
                                                                         repair (plan 15.4).
                                                                         The fallback holds for both layouts.
   N6     Power figures used two symbol periods: 43,444        low       Release 1.8 names the period with each      plan 15.8
          cycles (421.8 us) in plan 14.1 and 443.2 us in                 figure: the census uses the steady symbol
          plan 14.7.                                                     period of 43,444 cycles; sign-off's power
                                                                         is a mean over the whole workload run
                                                                         (273,905 cycles, six symbols, 45,650
                                                                         cycles a symbol).
   =====  ===================================================  ========  ==========================================  ==================================

12 Release 1.9 findings
=======================

Release 1.9 adds the low-power derivative on sixteen 512x64 macros
(plan, section 16). The plan section and the specification's paragraph
on the derivative were committed first (commit 95f2bca), before the
derivative's RTL. One reviewer who had only the requirements, the
specification, the interface and the plan as landed then hunted for
faults that it could show with a case, on the not yet committed wrapper,
the bench's models and the trial layout lp-7 with its sign-off run, on
2026-12-25. It found the wrapper sound in every case it ran: a
differential run of the derivative's wrapper against the product's over
200,000 random operations (100,609 reads, 80,361 changes of macro) and
the directed cases at words 7 and 8 and 1015 and 1016 gave no mismatch,
and a copy whose select loads on every access mismatched at once. The
memory test runs across the select boundary gave the expected records
(transition_fall at word 1016 bit 63 gives ``0x80004BF8``), the eight
select registers are scan flops on the chains, the unselected macro's
controls are gated by the select in every mode, and the model's mapping
of faults equals the wrapper's. The findings are listed in the
following table.

.. table:: Table 11. Release 1.9 findings

   =====  ===================================================  ========  ==========================================  ==================================
   No.    Failing case                                         Severity  Fix                                         Covered by
   =====  ===================================================  ========  ==========================================  ==================================
   P1     The power estimate of plan 16.5 left out a rise      serious   Traced (plan 16.5): banks that span two     sign-off power of each release
          outside the macros. Sign-off of lp-7 gave 8.51 mW              regions under one clock gate get a branch   layout by class against the
          without the macros against the product's 7.37 mW:              each beside the gate, and in the taller     product's; ``make sram-power``
          clock 2.63 against 1.92 mW (189 balance delay cells            stack the far branches of the mapper's and
          against 68, 38 trunk buffers against 15),                      the projector's gates arrive up to 2.38
          combinational 1.54 against 1.18 mW. The block then             ns, which sets the tree stage's aim: 228
          draws about 13.1 mW by the per-access count, 1%                balance cells against the product's 90.
          under the product, not 12.0 mW.                                The root at the mean height of the regions
                                                                         and an aim at the mean were tried (plan
                                                                         16.11) and not taken. The plan states the
                                                                         measured figures, and the per-access goal
                                                                         stays missed.
   P2     The area miss has sources that could be recovered:   medium    A select cell in the RTL                    sign-off's cell area of the
          121 more balance delay cells (1,756 um2) and 23                (``sg13g2_mux2_1`` instances) came to       release layout
          more root-trunk buffers (543 um2); a two-input                 348,572 um2 of synthesis against 340,557
          select cell at 18.1 um2 in place of the AND-OR pair            um2, within the spread of about 2%, and
          at 21.8 um2 would save 1,861 um2.                              was not taken. The balance cells stay with
                                                                         P1. The goal stays missed (plan 16.3).
   P3     The fault table of specification 6.4 has no row for  low       The row is added: select decode, select     review runs with the two planted
          the wrapper's select logic. Scan cannot observe it,            register and select, detected by the        faults (not a project check)
          since the macro outputs are unknown in capture. A              memory test.
          planted stuck select gave ``BIST_STATUS`` 0xFF06, a
          stuck decode failed all eight SRAMs at address 8.
   P4     No project test drives back-to-back accesses to the  low       ``make wrapper-check`` runs the wrapper     ``make wrapper-check``, ``make
          two macros of one SRAM: the memory test reads and              against the product's on the bench models   wrapper-check-planted``
          writes one address, then idles six cycles.                     with directed and random accesses, and
                                                                         fails on a copy whose select loads on
                                                                         every access.
   P5     Plan 16.4 quoted +1.718 ns from the placed trial     low       Plan 16.4 quotes the read path on           ``make path-classes``
          with ideal clocks; the select and its wire take                sign-off's parasitics: +2.006 ns.
          0.52 ns, not 0.3 ns.
   P6     Table 43's setup column was the flow's figure with   low       Plan 16.11 names the figure's mode and      sign-off of the release layout
          the scan controls free (a recovery path from the               gives sign-off's (+0.817 ns in lp-7).
          reset bypass), 0.44 ns under sign-off's +0.817 ns.
   P7     Plan 16.9 had the stream and correction pins facing  low       Corrected: they face row 5 and channel C,   floorplan check (pins at the
          row 6, which starts above them, and 16.11 had the              and the time and residue pins row 7,        product's positions)
          tree reaching 3,467 flops; clk reaches 3,386 flops             channel D, row 8 and the north band; clk
          and 16 macros.                                                 reaches 3,386 flops and 16 macros.
   P8     Plan 16.12 said that every own check of release 1.8  low       Narrowed: the table, count and null-phase   plan 16.12, ``make checks``
          runs on the derivative; the table, count and                   checks hold the mapper, which the wrapper
          null-phase checks do not.                                      does not touch, and run with the product's
                                                                         checks on the shared RTL.
   P9     Style slips: a section title of the 512x64 model,    low       Corrected.                                  reading
          the wrapper's opening paragraph summarizing its
          ports and citing the specification, and requirement
          numbers in the specification.
   P10    The reason for bit 3 was given by the test cases     low       Plan 16.2 gives the design's reason: any    runs ``bist_halves`` and
          alone.                                                         bit but bit 0 keeps the checkerboard        ``bist_each_half``
                                                                         background within each macro, and any bit
                                                                         keeps the March order within each macro;
                                                                         bit 3 also keeps the cases' two-word
                                                                         faults in one macro.
   =====  ===================================================  ========  ==========================================  ==================================

13 Release 1.10 findings
========================

Release 1.10 builds the frame closing symbol in the mapper (plan,
section 17). The specification, the interface and the plan section were
committed first (commit a70a7ac), before the RTL of the release. One
reviewer who had only the requirements, the transcribed carrier map with
its sections on the closing symbol and its counts, and the landed
specification, interface and plan then hunted for faults that it could
show with a case, on 2026-12-26, before the RTL commit. It ran the not
yet committed RTL, model, closing case generator, closing cases and
count check, and read the trial layouts cl-1 (product) and cl-15
(compact derivative). It found the following sound. ``make bench``
passes all 46 runs at two lanes and at one lane, and the six closing
runs pass on both trial netlists and in the low-power derivative's
bench. Every case file, the 43 earlier ones included, regenerates byte
for byte. ``make count-check`` and ``make null-timing-check``
pass both draws (32 and 34 configurations), and ``make count-planted``
catches all 13 plants. A closing map built apart from
the model from the transcribed rules, for every pattern that closes,
both carrier modes, TR on and off, both MISO groups and l = 2 to 19,
equals the model's symbol for symbol and gives N_FC. Throwaway runs
equal the model at both lane counts and on both netlists: a group 2
closing symbol abandoned after 2,999 cells with a pair cell held, six
closing frames back to back that change pattern, carrier mode, TR,
group and the field (PP6 and PP8 among them), a closing frame followed
by one without ``cell_frame_start``, and ``FRAME.data_symbols`` 255
(closing symbol l = 256). A projector that moves a zero on an axis
whose extend flag is set fails ``closing_ace`` and passes ``workload``,
``patterns_low``, ``patterns_high``, ``l1ace``, ``clipper`` and
``clipped_levels``, so no iteration of the RTL moves an unmodulated cell
in either group. Whole-block synthesis gives 20,084 cells, 3,459
registers and 2,435,843 um2 for release 1.9 and 20,156, 3,463 and
2,436,893 um2 for the new RTL, whose netlist is the one of cl-1. The
four new registers are ``CLOSING``, its staged and applied copies and
the mapper's ``closing_q``. The area, setup and hold of cl-1 to cl-4,
cl-8 to cl-12 and cl-14 to cl-16 in Table 48 and the mapper class's
+2.643 ns on cl-1 are those of the trials' reports. The findings are
listed in the following table.

.. table:: Table 12. Release 1.10 findings

   =====  ===================================================  ========  ==========================================  ==================================
   No.    Failing case                                         Severity  Fix                                         Covered by
   =====  ===================================================  ========  ==========================================  ==================================
   C1     Plan 17.4 and Table 48 give no figure for the        medium    Table 48 gains cl-17, and cl-18 (the        sign-off's cell area of the
          low-power derivative, and 17.8 says only that its              recovery of cl-15, stopped on a global      low-power release layout; the
          goals apply unchanged. Built from the new RTL with             route over by 1 track). Plan 17.4 gives     derivative's pending goal row
          the flow of release 1.9 (trial cl-17), it holds                the derivative's growth of 1,263 um2 and
          440,925 um2 of cells at +0.897 ns, against 439,662             says that its goal stays open, and the
          um2 and +1.047 ns in lp-9. Its open cell area goal             pending row takes the figure of the
          of 436,113 um2 is then missed by 4,812 um2, not by             derivative's release layout.
          the 3,549 um2 that its pending row gives.
   C2     No run tries an alias of ``CLOSING``. A copy of the  low       closing_register writes all ones to 0x030   run closing_register, and the copy
          RTL that decodes it from address bits 5:0 alone,               and to every unmapped address one bit away  with the partial decode seen to
          for writes and reads, passes ``registers``,                    from 0x02C (0x02D, 0x02E, 0x028, 0x03C,     fail it
          ``closing_register``, ``reset_transfer``,                      0x06C, 0x0AC, 0x12C, 0x22C, 0x42C, 0x82C)
          ``map_closing`` and ``map_closing_sequence``. A run            and reads each and CLOSING back, once with
          that writes all ones to 0x06C, 0x0AC, 0x12C, 0x22C,            CLOSING clear and once with it set; the
          0x42C and 0x82C and reads each back fails on that              copy with the partial decode fails it at
          copy at its first read (0x06C reads 0x00000001,                its read of 0x06C. A sweep of resets in a
          expected zero) and passes on the RTL.                          write to CLOSING, as reset_transfer runs
                                                                         on CLIP, was not added, and the
                                                                         testbench's read-back of the settings
                                                                         registers still leaves CLOSING out.
   C3     Plan 17.5 says that a closing symbol's accesses are  low       The census and the check also take the      make access-check-closing
          counted where a run closes frames, but the access              cases of the closing generator, and make
          check takes its cases from the generator of release            access-check-closing, in the product's
          1.6 alone. ``make access-check                                 make checks, runs the access check on
          ACCESS_CASE=closing_ace`` stops with "sram_census:             closing_ace at two lanes and one lane:
          FAIL, no case closing_ace", and the check's own                25,462.8 accesses a symbol, equal to the
          script looks the case up in the same way, so no run            census. map_closing, map_closing_group2
          counts a closing symbol's SRAM accesses against the            and map_closing_sequence equal the census
          census.                                                        too in review runs.
   C4     Specification 2.5, and 2.3 below Table 3, say that   low       Both places say that with TR a closing      run ``closing_ace`` (1,758 and
          C_FC of a closing symbol's N_FC - 72 cells with TR             symbol holds N_FC - 72 cells, C_FC - 72 of  1,920 unmodulated cells with TR)
          carry data. The transcribed rules give C_FC - 72               them active, and that N_FC - C_FC are
          active cells with TR and N_FC - C_FC unmodulated               unmodulated with TR on or off. The note on
          cells with TR on or off, as plan 17.1 (Table 47,               TR above Table 3 names C_FC too.
          item 5) and ``closing_ace`` have them. PP3 in
          normal mode with TR holds 5,608 cells, of which
          1,758 are unmodulated and 3,850 active, where the
          specification's text gives 1,686 unmodulated.
   C5     Specification 2.3 derives N_FC from C_PS, which no   low       C_PS is given as the carriers of a symbol,  ``make count-check`` (N_FC typed
          document defines.                                              K_max + 1 (6,817 in normal and 6,913 in     in for each pattern and mode)
                                                                         extended mode). PP1 in normal mode then
                                                                         holds 6,817 - 2,273 = 4,544 cells.
   C6     Plan 17.4 sets the +1,050 um2 of whole-block         low       Plan 17.4 quotes the whole-block +2,466     plan 17.4; runs synth-38 and
          synthesis against a release 1.8 mapper change of               um2 of release 1.8 beside its own +1,050    final-14
          "+2,297 um2 at synthesis", which is run area-1's               um2, and names run synth-38 for its
          figure for the mapper alone with a generic mapping             synthesis figures.
          to the typical Liberty. Whole-block synthesis grew
          by 2,466 um2 in release 1.8 (2,433,377 to 2,435,843
          um2, final-14), so the compact layout's +5,619 um2
          was 2.3 times the synthesis change, not 2.4 times.
   =====  ===================================================  ========  ==========================================  ==================================
