.. ----------------------------------------------------------------
.. design_review.rst
.. Review findings on the plan and their fixes
.. ----------------------------------------------------------------

==================
Plan review record
==================

1 Scope
=======

The plan was read against the requirements by reviewers who had no part
in it. Each finding below was shown with a failing case, and the plan was
changed before the RTL was written. A second reading added cases S1 to
S6. No finding eases a requirement.

2 Findings
==========

The findings, their fixes and the test or run that covers each are
listed in the following table. A test name refers to a run of the
top-level bench (``+test=NAME``) described in the verification document.

.. table:: Table 1. Findings

   ====  ===================================================  ========  ==========================================  ==================================
   No.   Failing case                                         Severity  Fix                                         Covered by
   ====  ===================================================  ========  ==========================================  ==================================
   R1    An 8-bit tag could not hold nine cell kinds, a       medium    The tag holds class, constellation,         bench runs ``patterns`` and
         3-bit constellation, the rotation flag and two                 extension flags and two reserved bits.      ``p2_l1``: every output pass is
         extension flags, so two cells no longer fit a                  Pilots, nulls, dummy, rotated and BPSK      compared with the model, which
         64-bit word.                                                   data cells are class unchanged.             leaves class unchanged bit-exact
   R2    At one lane bins 2w and 2w+1 arrive in consecutive   medium    The projector holds the even correction     bench at ``LANES=1``
         cycles, both read the old word, and the second                 and reads and writes each word once. The    (``make bench-lanes1``) and the
         whole-word write undoes the first.                             RTL asserts one read-modify-write per       projector's assertions
                                                                        word and no SRAM conflict.
   R3    The output side had no frame marker, so P1           medium    ``loop_sym_frame`` marks the output pass    bench run ``frames``
         insertion loses alignment after a reconfiguration.             of symbol 0 of each frame.
   R4    A core reset in mid-iteration left the neighbor's    high      Inbound passes are taken only inside a      bench run ``core_reset``
         pass in flight; late samples drove                             window opened by the controller, from
         ``loop_res_valid`` and late corrections were                   their ``_start``. Stray words are dropped
         written into a refilled buffer.                                and counted. The first pass after reset
                                                                        waits one iteration time.
   R5    A reset of either side during a register transfer    high      Only request, acknowledge and load-enable   bench run ``reg_reset`` and
         could change crossing bits while the other side                flops are reset. Address and data flops     ``make reset-random``
         sampled them.                                                  load only while idle. A write that reached
                                                                        the core completes.
   R6    A clock root at the centre of the sinks reached      medium    The tree is rooted at the east pin between  clock insertion and skew script
         channel A over about 4 mm, near the 2.7 ns limit.              the channels, with its trunk down the       over all sinks, every corner
                                                                        east column.
   S1    Nothing paced the output passes to the transmitted   high      ``loop_sym_req``, a registered one-cycle    bench runs ``workload`` and
         symbol rate, so the neighbor would drop about                  request from the neighbor per transmitted   ``pacing``
         every second symbol.                                           symbol. A symbol's first iteration starts
                                                                        only on a pending request.
   S2    Clock insertion had only an upper limit, so a        medium    The port registers of both clocks get a     port-register insertion script at
         short ``reg_clk`` tree could pass block sign-off               target insertion delay, the neighbors'      every corner (pending until the
         and fail hold against the neighbors.                           value, with tolerances, stated in the       clock tree is built)
                                                                        integration notes.
   S3    BPSK L1 cells could not receive L1-ACE.              medium    BPSK L1 cells are class L1-ACE with         bench run ``p2_l1``
                                                                        constellation code 3, extended on I only.
   S4    Register writes had no defined point of effect.      medium    Mapper settings latch at each frame start,  bench run ``registers``
                                                                        loop settings when the loop takes a
                                                                        buffer.
   S5    Frame alignment after a core-only reset was          medium    After a core reset the mapper discards      bench run ``core_reset``
         undefined.                                                     cells until a frame start. A frame start
                                                                        inside a symbol abandons it.
   S6    A front-end reset let address and write data         high      The front end loads them only from a        bench run ``reg_reset``
         change while the core sampled them.                            load-enable flop that resets to 0 and is
                                                                        set after the reset and a low acknowledge.
   ====  ===================================================  ========  ==========================================  ==================================
