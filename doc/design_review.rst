======================================
npd NPRACH beamspace detector: review
======================================

1 Findings
==========

The findings of nine reviews of the plan are kept here, those of release
4.0's review in section 2 and those of release 4.1's in section 3. R and S come from
the two reviews of release 1.0, E from the review of the release 1.1 change,
G from the review of the 125 MHz grade (release 2.0), P from the review of
its power recovery (release 2.1), C from the review of the compact
derivative (release 3.0) and B from the review of the memory self-test
(release 3.1). Each comes with the case that fails, and the
plan and the specification were fixed as stated. A finding is covered by a testbench run
(``+test=NAME``), a unit test of the reference model (``model/test_model.py``)
or a step of the flow. The findings are listed in the following table.

+------+----------------------------------------------+----------+----------------------------------------------+------------------------------------------+
| ID   | Failing case                                 | Severity | Fix, or reason for none                      | Covered by                               |
+======+==============================================+==========+==============================================+==========================================+
| R1   | The east-column beam-group banks at R90 turn | high     | R270, pins west. Every macro's pin edge must | CI floorplan check                       |
|      | their pin edge onto the east outline, out of |          | face the core.                               |                                          |
|      | reach of the logic.                          |          |                                              |                                          |
+------+----------------------------------------------+----------+----------------------------------------------+------------------------------------------+
| R2   | A reset of one domain alone breaks the       | high     | Both edges of each reset pass a two-flop     | ``+test=resets``                         |
|      | toggle pairs. After a register-file reset    |          | synchronizer. Every receiving copy reloads   |                                          |
|      | the command toggle returns to 0 while the    |          | the sender's toggle while either domain is   |                                          |
|      | core copy holds 1, so the last command runs  |          | in reset. Each reset lasts at least 4        |                                          |
|      | again. A core reset invents a completion     |          | ``clk_cfg`` cycles.                          |                                          |
|      | event the same way.                          |          |                                              |                                          |
+------+----------------------------------------------+----------+----------------------------------------------+------------------------------------------+
| R3   | Windows are framed by counting beats alone.  | high     | ``replay_sop`` and ``replay_carrier`` mark   | ``+test=framing``, ``+test=resets``      |
|      | A core reset in the middle of carrier 3      |          | the first beat. Beats are dropped after a    |                                          |
|      | makes every later window straddle two        |          | reset until a start of window, and framing   |                                          |
|      | carriers, with the wrong cell identity and   |          | errors are sticky.                           |                                          |
|      | carrier number.                              |          |                                              |                                          |
+------+----------------------------------------------+----------+----------------------------------------------+------------------------------------------+
| R4   | With a stalled report sink the next window's | medium   | The search waits until the previous summary  | ``+test=stalls``                         |
|      | search starts and clears the four strongest  |          | word is accepted, and the input stays not    |                                          |
|      | and the noise sum before the previous        |          | ready until then.                            |                                          |
|      | window's words have left.                    |          |                                              |                                          |
+------+----------------------------------------------+----------+----------------------------------------------+------------------------------------------+
| R5   | B(cur) = B(prev) = (-2048, -2048) gives a    | medium   | Each product component is saturated to 11    | ``+test=saturation``,                    |
|      | real product of 2^23, which rounds to 1024   |          | bits after rounding at bit 13. The conjugate | ``test_product_corner_saturates``        |
|      | and wraps to -1024 in 11 bits.               |          | of a minus hop is taken before rounding.     |                                          |
+------+----------------------------------------------+----------+----------------------------------------------+------------------------------------------+
| R6   | The metric scale was open. Any scale other   | medium   | X is rounded at 2^10 to 18 bits and M is the | ``+test=threshold``,                     |
|      | than 2^-20 of ``|X|^2`` moves the threshold  |          | sum of the squares, on the scale of N.       | ``test_mean_metric_equals_noise_mean``,  |
|      | against N by a power of two.                 |          |                                              | ``test_threshold_boundary``              |
+------+----------------------------------------------+----------+----------------------------------------------+------------------------------------------+
| R7   | The cell area was underestimated. The        | medium   | Bottom-up estimate of 0.87 mm² and an        | first synthesis cell count, run record   |
|      | parallel transform alone is about 0.43 mm²,  |          | outline of about 2,460 by 1,640 um until the |                                          |
|      | so the first outline started at 52%          |          | first synthesis. ``LANES`` is set to the     |                                          |
|      | utilization.                                 |          | value nearer the planned size (1).           | 01 in ``runs/``                          |
+------+----------------------------------------------+----------+----------------------------------------------+------------------------------------------+
| S1   | Gaps in ``replay_valid`` let a late fifth    | high     | The fifth beat of a slot is accepted no      | ``+test=gaps``, ``+test=stalls``         |
|      | beat start a slot before the lanes have      |          | earlier than ``SLOT_CYCLES`` cycles after    |                                          |
|      | finished the previous one, so the corner     |          | the previous fifth beat.                     |                                          |
|      | turn and the beam-group buffer are           |          |                                              |                                          |
|      | overwritten.                                 |          |                                              |                                          |
+------+----------------------------------------------+----------+----------------------------------------------+------------------------------------------+
| S2   | With V(m) = round(1024 exp(-j 2 pi m / 64))  | high     | V(m) takes the positive exponent, so bin k   | ``+test=workload``,                      |
|      | a device delayed by d/64 of the symbol is    |          | means a delay of k/64 of the symbol.         | ``test_delay_peaks_at_its_bin``          |
|      | reported at bin 64 - d.                      |          |                                              |                                          |
+------+----------------------------------------------+----------+----------------------------------------------+------------------------------------------+
| S3   | A ``CMD`` write during a core reset flips    | medium   | ``CMD`` writes are held off (``AWREADY`` and | ``+test=resets``, ``+test=axi``          |
|      | the toggle, the core copy reloads it without |          | ``WREADY`` low) while the core is in reset   |                                          |
|      | acting, and the command is lost.             |          | or a command is pending.                     |                                          |
+------+----------------------------------------------+----------+----------------------------------------------+------------------------------------------+
| S4   | After a register-file reset alone the fate   | medium   | ``CTRL.ENABLE`` returns to 0. The core       | ``+test=resets``                         |
|      | of the next window is undefined, since the   |          | finishes the window in progress with its     |                                          |
|      | configuration returns to its defaults while  |          | latched configuration, then holds            |                                          |
|      | the core keeps running.                      |          | ``replay_ready`` low until ``ENABLE`` is     |                                          |
|      |                                              |          | set.                                         |                                          |
+------+----------------------------------------------+----------+----------------------------------------------+------------------------------------------+
| S5   | Skew between the ``clk_core`` and            | medium   | The block budgets at most 100 ps, added to   | sign-off setup and hold between the two  |
|      | ``clk_cfg`` pins is not budgeted, yet every  |          | the inter-clock uncertainty in the SDC. The  | clocks                                   |
|      | path between the two clocks is timed as      |          | integration notes state it as a chip-level   |                                          |
|      | synchronous without synchronizers.           |          | requirement.                                 |                                          |
+------+----------------------------------------------+----------+----------------------------------------------+------------------------------------------+
| E1   | Spare flops hang on the nearest ``clk_core`` | high     | ``doc/spares.rst`` gives every spare flop's  | sign-off gate-level bench on the 1.1     |
|      | leaf, gated or not. A collecting register on |          | leaf and gate from the 1.0 netlist. Both SAT | final netlist (``+test=clipping``,       |
|      | the lane's gated leaf misses a clear at the  |          | registers use flops on ungated leaves, and   | ``+test=abandon``), runs 14 and 15; the  |
|      | window's start, so after one clipping        |          | the 1.1 RTL gives them that clock and no     | spare table                              |
|      | carrier every summary reads SAT = 1. A       |          | reset. The collecting register loads only    |                                          |
|      | holding register on the search's gated leaf  |          | when ``valid4`` is high, which needs the     |                                          |
|      | has no edge while the search start is high.  |          | lane's gate open.                            |                                          |
+------+----------------------------------------------+----------+----------------------------------------------+------------------------------------------+
| E2   | Adds of an abandoned window are still in the | medium   | The collecting register is cleared by the    | ``+test=abandon`` (early start beat and  |
|      | pipeline up to 27 cycles after the fifth     |          | lane's own first writes, which follow every  | abort, next start within 27 cycles)      |
|      | beat. A clear at the next window's start     |          | old add in pipeline order.                   |                                          |
|      | comes first, and the old clip sets the new   |          |                                              |                                          |
|      | window's SAT.                                |          |                                              |                                          |
+------+----------------------------------------------+----------+----------------------------------------------+------------------------------------------+
| E3   | The adder runs on every lane clock with      | medium   | A clip is a cycle with a valid add that is   | ``+test=clipping`` (a clipping window    |
|      | stale bank data. A first write after a bank  |          | not a first write and overflows in I or Q.   | followed by a clean one at 1, 2, 8 and   |
|      | word of +32,767 makes the unqualified        |          |                                              | 32 repetitions),                         |
|      | overflow fire in a window with no clip.      |          |                                              | ``test_first_write_ignores_stale_banks`` |
+------+----------------------------------------------+----------+----------------------------------------------+------------------------------------------+
| G1   | The search starts a fixed 8 cycles after the | high     | The stage counts upstream of the lanes stand | ``tb/run_drain.sh`` (a window whose last |
|      | last fifth beat once the lanes are idle, and |          | in the package (``UPSTREAM_CYCLES`` = 7) and | slot alone clips, last fifth beat 22     |
|      | counts no slot still in the combiner,        |          | the drain wait is that count plus one. The   | cycles late), passing on the grade and   |
|      | transform or corner turn. With three stages  |          | assertion ``search_after_upstream`` fails if | failing on the fault                     |
|      | added upstream and a 22-cycle gap before the |          | the search starts while a slot is upstream.  | ``upstream_stages_wait_8``; lane latency |
|      | last fifth beat, the search starts before    |          | The lane latency bench holds the count to    | bench against the measured count;        |
|      | the last slot reaches the lanes, and a clip  |          | the one measured at the top level. The grade | runs 19 and 20                           |
|      | in that slot alone gives SAT = 0.            |          | adds no stage, so the wait stays at 8.       |                                          |
+------+----------------------------------------------+----------+----------------------------------------------+------------------------------------------+
| G2   | The planned size would be corrected in the   | medium   | The limit of 64,000 cells stays a ceiling,   | First synthesis at 8.00 ns, run 17       |
|      | locked limits, which the project cannot      |          | twice the customer's estimate, and the size  | (47,487 cells by unit, plan section      |
|      | edit, and the limit of 64,000 cells was      |          | check allows 1.5 times it. The planned size  | 10.4)                                    |
|      | called the plan.                             |          | by unit is corrected in the specification.   |                                          |
+------+----------------------------------------------+----------+----------------------------------------------+------------------------------------------+
| G3   | The transform's valid chain is four cycles   | low      | The transform is pipelined inside its four   | Run 17 (no transform path fails at 8.00  |
|      | long but carries two data ranks, so the      |          | cycles before any cycle is added. No path of | ns, worst +0.512 ns); lane latency bench |
|      | margin of five added stages undercounts by   |          | the transform fails at 8.00 ns, so neither   | at 27 of 32 cycles                       |
|      | two, and an added input stage would spend a  |          | is done.                                     |                                          |
|      | cycle that the transform already has.        |          |                                              |                                          |
+------+----------------------------------------------+----------+----------------------------------------------+------------------------------------------+
| P1   | A 32-repetition window was taken as half     | high     | Each phase's power is measured on its own    | ``make phase-power`` on releases 2.0     |
|      | accumulation and half search. At one lane it |          | windows of the workload, for both releases   | (run 23) and 2.1 (run 25); the energy    |
|      | is 98,304 accumulation against 49,215 search |          | by the same method. The notes give the       | table of the integration notes,          |
|      | cycles, the mirror of the workload. A        |          | window energy against the repetition count   | section 15; release history, section 4   |
|      | release that meets 22.5 mW on the workload   |          | and the 32-repetition mix, which must be a   |                                          |
|      | can draw about 24 mW at 32 repetitions.      |          | fifth below release 2.0's too.               |                                          |
+------+----------------------------------------------+----------+----------------------------------------------+------------------------------------------+
| P2   | Whole units were gated, but some of their    | high     | A bank is defined by its flops' load         | Locked bench (``+test=stalls``,          |
|      | flops load in every cycle or on events of    |          | condition. Ready, toggle copies, sticky      | ``+test=framing``, ``+test=resets``);    |
|      | their own. Behind the replay gate no beat    |          | status, counters, state and handshake flops  | ``make gate-check`` on the workload,     |
|      | is ever accepted, a frozen toggle copy       |          | stay on the free clock (plan, section        | failing on the fault                     |
|      | counts ``done_count`` in every cycle or      |          | 11.3).                                       | ``report_word_gate_valid``               |
|      | fires abort, and the sticky core-reset bit   |          |                                              |                                          |
|      | is set by a reset, not a write.              |          |                                              |                                          |
+------+----------------------------------------------+----------+----------------------------------------------+------------------------------------------+
| P3   | The corner turn and the search were named as | medium   | Neither gate changes. The lane gate opens    | Locked bench (twelve runs); equivalence  |
|      | levers. A search gate narrowed to valid bins |          | for product slots only, and the unread       | of the final netlist with the RTL;       |
|      | misses the launch edge, which clears the     |          | beam-group writes of the last group of each  | ``make gate-check`` (lane open 25.0%     |
|      | noise sum and list, and the 20 cycles after  |          | repetition are dropped.                      | against 33.3%, no unread word)           |
|      | the last bin, so no summary word leaves.     |          |                                              |                                          |
+------+----------------------------------------------+----------+----------------------------------------------+------------------------------------------+
| P4   | The replay beat, window context, report word | low      | These banks are gated by enables built from  | Locked bench (``+test=stalls``);         |
|      | and register-file banks load on a port       |          | registers alone that are never low when a    | ``report_ready`` to its flops +2.719 ns  |
|      | handshake, whose enable can neither come     |          | load is due (``replay_ready``, the waiting   | against 3.39 ns less the gate's early    |
|      | from a register nor be registered ahead:     |          | word, the write ready flop), and the         | clock (run 24)                           |
|      | a registered ``report_ready`` repeats a word |          | handshake stays the load enable inside.      |                                          |
|      | when a stall ends.                           |          |                                              |                                          |
+------+----------------------------------------------+----------+----------------------------------------------+------------------------------------------+
| C1   | The aspect range of 1.4 to 1.6 does not fit  | medium   | The aspect lies between 1.48 and 1.58 (1.500 | ``make check-floorplan`` on the compact  |
|      | the first arrangement. At 1.4 under the      |          | chosen). The floorplan check holds the       | outline (runs 30 to 34), which fails on  |
|      | die-area cap the east column overlaps the    |          | range, the halos between macros and from the | the planted fault ``macro_in_halo``      |
|      | south strip's second bank, and at 1.6 the    |          | keep-out, and the keep-out's side.           |                                          |
|      | column ends inside the keep-out's halo.      |          |                                              |                                          |
+------+----------------------------------------------+----------+----------------------------------------------+------------------------------------------+
| C2   | The 2.x spare grid covers the band only. The | medium-l | Groups in each channel and beside the report | ``doc/spares-3.0.rst`` and ``make        |
|      | read registers in the channels and the       | ow       | register, and, from the spare table of run   | spare-check``, which fails beyond 250 um |
|      | report register lie 110 to 530 um from a     |          | 33, in the southwest corner and the pocket   | (run 34)                                 |
|      | group.                                       |          | by the keep-out. Every register class lies   |                                          |
|      |                                              |          | within 185 um of a group.                    |                                          |
+------+----------------------------------------------+----------+----------------------------------------------+------------------------------------------+
| C3   | The 3% static-drop limit was read as the     | low      | The 2.x strap pitch of 100 um on TopMetal1   | The sign-off's ir check and ``make       |
|      | block's own. It is the chip's, shared with   |          | is kept, and the block holds at most 0.1% on | drop-share`` on its report (run 34)      |
|      | the top level's grid.                        |          | each rail. The integration notes give the    |                                          |
|      |                                              |          | feed points assumed.                         |                                          |
+------+----------------------------------------------+----------+----------------------------------------------+------------------------------------------+
| B1   | March C- at one operation a cycle never      | medium   | In each read-write element of a two-port     | ``make bist-mbist-faults``: a port-B     |
|      | reads port A while port B writes, which the  |          | macro, port A reads address a in the cycle   | write that disturbs the same cycle's     |
|      | function does in every lane add. A port-B    |          | in which port B writes the address read one  | port-A read, going up and going down, on |
|      | write that disturbs a port-A read in the     |          | cycle earlier (interface, section 11.2).     | macros 7 and 4, each recorded with its   |
|      | same column passes the self-test and         |          |                                              | macro and address                        |
|      | corrupts accumulators in use.                |          |                                              |                                          |
+------+----------------------------------------------+----------+----------------------------------------------+------------------------------------------+
| B2   | The check mode always failed at element 1,   | medium   | The check mode takes macro, element,         | Bench: check mode at a down element near |
|      | address 0, solid background, so a controller |          | address, background and bit (``TEST_CHECK``, | address 511 in the checkerboard on       |
|      | that skips the down elements or the          |          | ``TEST_CHECK_AT``). Refused and aborted are  | macros 2 and 5 (``+test=threshold``,     |
|      | checkerboard, and stuck record fields, pass. |          | sticky bits of the register file.            | ``+test=ties``), resets in mid-test      |
|      | The bench had no reset in mid-test, and an   |          |                                              | (``+test=resets``, ``+test=axi``);       |
|      | aborted bit in the core's record could never |          |                                              | mutants over the new modules             |
|      | read 1.                                      |          |                                              |                                          |
+------+----------------------------------------------+----------+----------------------------------------------+------------------------------------------+
| B3   | The self-test gate was open only while the   | high     | The gate is also open while the core's       | The sign-off's gate-level runs from      |
|      | test runs and in shift. From a random start  |          | synchronized reset is asserted, as are the   | three random starts and all ones (runs   |
|      | with the core in reset the gate stays shut,  |          | gates of the replay input, the window        | 43 and 46); ``make bist-gate-check``     |
|      | a collar's ``BIST_EN`` flop can hold 1, and  |          | context, the combiner, the report word, the  | (open in reset, never outside it on the  |
|      | that macro ignores the lanes.                |          | register file and the banks' read registers  | workload)                                |
|      |                                              |          | (plan, section 13.5).                        |                                          |
+------+----------------------------------------------+----------+----------------------------------------------+------------------------------------------+
| B4   | The kit's Liberty gives ``BIST_EN`` no       | medium   | ``BIST_EN`` changes only with the memory     | The bound on the ``BIST_EN`` pins at     |
|      | timing check. Raised in the cycle of the     |          | enables low, with an idle cycle before the   | slow (sign-off's slack); the collar's    |
|      | first w0, the macro can take its address or  |          | first and after the last BIST access, and    | assertion; the bench's self-test runs on |
|      | write enable from the functional side at     |          | its pins have a maximum delay in the         | the final netlist                        |
|      | that edge, so word 0 misses its w0.          |          | constraints.                                 |                                          |
+------+----------------------------------------------+----------+----------------------------------------------+------------------------------------------+
| B5   | About 36 to 42 pJ an access gives about 4.9  | high     | A single-port and a two-port macro run at    | ``make bist-selftest-power`` (the        |
|      | mW for a busy single-port bank and 9.8 mW    |          | once, in four steps, 40,965 cycles from      | sign-off's power and drop on the         |
|      | for a busy two-port bank. Eight banks in     |          | start to done; power and drop measured on a  | self-test's window), the phase power's   |
|      | lockstep draw about 39 mW in the macros      |          | self-test run.                               | self-test window, ``FIGURE               |
|      | alone.                                       |          |                                              | mbist_cycles`` (runs 43 and 46)          |
+------+----------------------------------------------+----------+----------------------------------------------+------------------------------------------+

2 Release 4.0
=============

The plan's release 4.0 section was reviewed once more, by one reviewer who had
no part in it and worked the access schedule, the self-test and the outline
through cycle by cycle and against the kit's LEF and Liberty. Its three
findings are numbered S1 to S3 of that review, apart from release 1.0's S
findings above, and are listed in the following table.

+------+----------------------------------------------+----------+----------------------------------------------+------------------------------------------+
| ID   | Failing case                                 | Severity | Fix, or reason for none                      | Covered by                               |
+======+==============================================+==========+==============================================+==========================================+
| S1   | A pair read for its even beam in 2k + 2 and  | high     | The pair's read is issued in 2k + 1 and the  | The wrapper's assertion that no bank is  |
|      | written in 2k + 6 puts the reads of pairs 2  |          | read register loads two edges later, so      | read and written in one cycle, which the |
|      | and 3 on the cycles of the writes of pairs 0 |          | reads fall in odd cycles and writes in even  | planted fault acc_write_on_read_cycle    |
|      | and 1 on one single-port accumulator bank,   |          | ones, five apart (plan, section 14.3). At    | fails; stretched slots of odd and even   |
|      | in every slot that adds, at both LANES       |          | LANES = 2 the pacing keeps slots an even     | counts in +test=stalls and +test=gaps at |
|      | values.                                      |          | distance apart.                              | LANES 1 and 2 (make sp-lane-latency)     |
+------+----------------------------------------------+----------+----------------------------------------------+------------------------------------------+
| S2   | The failing-bit fields stay 5 bits wide for  | medium   | The failing-bit fields of TEST_RECORD and    | Bench: check mode at bit 45 of           |
|      | 64-bit and 48-bit words. A stuck bit 40 of   |          | TEST_CHECK_AT are bits 21:16 (interface,     | u_bgbuf_p1_l1 address 254                |
|      | u_accbank_l0 is recorded as bit 8, which     |          | section 12.1).                               | (+test=threshold) and bit 40 of          |
|      | points at the even beam, and the check mode  |          |                                              | u_accbank_l1 address 509 (+test=ties)    |
|      | cannot aim at bits 32 to 63.                 |          |                                              | with the whole record read back; make    |
|      |                                              |          |                                              | sp-mbist-faults, five faults at bits 32  |
|      |                                              |          |                                              | to 63                                    |
+------+----------------------------------------------+----------+----------------------------------------------+------------------------------------------+
| S3   | At an aspect of 1.45 a 2.22 mm² die is 1,794 | low      | The aspect lies between 1.47 and 1.60 (1.503 | make sp-check-floorplan (aspect, die     |
|      | um wide and the keep-out starts at 1,401 um, |          | chosen); the north strip's halo ends 33.84   | area, halos and keep-out), which fails   |
|      | inside the north strip's halo, which ends at |          | um short of the keep-out.                    | on the planted fault macro_in_halo       |
|      | 1,407.4 um.                                  |          |                                              |                                          |
+------+----------------------------------------------+----------+----------------------------------------------+------------------------------------------+

The reviewer found the rest of what it worked through sound: the macro and
outline arithmetic, the column below the keep-out, pin room on each edge, the
beam-group buffer's parities at group boundaries and stretched slots, the
latency, the search's cycles, the self-test's cycles, the access energies and
the bank-read timing.


3 Release 4.1
=============

The plan's release 4.1 section was reviewed once more, by one reviewer who had
no part in it. The reviewer worked the layer densities through from the kit's
cell and macro layouts in the deck's frame (the whole outline, keep-out
included), with the kit's density and fill rules, the macros' LEF and GDS and
the sign-off's rules. Its five findings are listed in the following table.

+------+----------------------------------------------+----------+----------------------------------------------+------------------------------------------+
| ID   | Failing case                                 | Severity | Fix, or reason for none                      | Covered by                               |
+======+==============================================+==========+==============================================+==========================================+
| F1   | Metal1 cannot reach M1.j (35% of the         | high     | Every layer is budgeted on release 4.0's     | The budget table (run 65 for release     |
|      | outline) under the first fill rules. The     |          | layout in the deck's frame before the fill   | 4.0); the sign-off's DRC with density on |
|      | macros, cells and fill-cell rails give about |          | stage (plan, section 15.2). The decap cells  | npd_125_fill (M1.j, M1Fil.h); make       |
|      | 28%. The flow's stock Metal1 fill shape (2   |          | that tile the fill runs bring Metal1 to      | fill-check-fill, which fails on a        |
|      | by 5 um, 1.0 um apart) needs 4.0 um in a     |          | about 44%, and Metal1 fill goes wherever     | planted layer left without fill          |
|      | rail gap of 3.34 um, so no row takes fill,   |          | tiles of 1.0 um or more fit outside the      |                                          |
|      | and the northeast window also misses         |          | logic and decap cells. Halos take fill on    |                                          |
|      | M1Fil.h. The halos were both closed and open |          | every layer.                                 |                                          |
|      | to fill.                                     |          |                                              |                                          |
+------+----------------------------------------------+----------+----------------------------------------------+------------------------------------------+
| F2   | With the density deck on, TM2.c (TopMetal2   | high     | Density stays on. TM2.c stands in            | The sign-off run of npd_125_fill, open   |
|      | at least 25% of the outline) marks every     |          | signoff/pending as a row whose reason starts | on that row alone; make fill-check-fill  |
|      | run, since the block draws no TopMetal2, and |          | with 'tool:', and the fill check's TopMetal2 | (TopMetal2 empty) and make               |
|      | the DRC allows no marker, so the level can   |          | rule stands in. Release 4.1 ends SIGNOFF     | fill-check-floorplan (no fill on         |
|      | never end SIGNOFF PASS.                      |          | OPEN on that row alone and fails the release | TopMetal2), each failing on a planted    |
|      |                                              |          | bars, so release 4.0 stays the signed-off    | TopMetal2 shape                          |
|      |                                              |          | release (plan, section 15.6).                |                                          |
+------+----------------------------------------------+----------+----------------------------------------------+------------------------------------------+
| F3   | An ECO that takes fill out only around the   | medium   | A repair takes out all metal fill first, and | The repair stage of release 4.1's copy   |
|      | nets that it touches routes new wire past    |          | the decap cells go with the fill cells. The  | (fill/eco.patch); the fill stage, which  |
|      | fill that stays. About 40 fill shapes along  |          | whole fill stage then runs again on its      | refuses a database that holds fill; make |
|      | 250 um of new Metal2 and Metal3 wire are met |          | result, and density is judged again (plan,   | fill-check-fill (floating), which fails  |
|      | at the router's 0.21 um, under the fill      |          | section 15.5).                               | on a planted fill shape against a signal |
|      | rule's 0.42 um, or shorted.                  |          |                                              | wire; the sign-off's DRC and shorts      |
|      |                                              |          |                                              | trace                                    |
+------+----------------------------------------------+----------+----------------------------------------------+------------------------------------------+
| F4   | Activ fill may go only outside every cell    | medium   | Activ tiles in the gaps of removed fill      | The budget table; the sign-off's DRC     |
|      | outline, and the halos add about 0.7 to 1.1  |          | cells hold less Activ than the fill cells    | with density on npd_125_fill (AFil.g,    |
|      | points, so release 4.0's unfilled Activ      |          | (plan, section 15.4). The fill stage tiles   | AFil.g2); make fill-check-fill (cell     |
|      | would have to be about 34% of the outline,   |          | each run of 4 sites or more again with the   | outlines), which fails on a planted      |
|      | or AFil.g stays open. It is 32.42% (run 65). |          | kit's decap cells (about 50% Activ against   | Activ shape over a cell                  |
|      |                                              |          | 36.7%), which brings Activ to about 35.7%,   |                                          |
|      |                                              |          | and Activ and GatPoly fill go outside every  |                                          |
|      |                                              |          | cell and macro.                              |                                          |
+------+----------------------------------------------+----------+----------------------------------------------+------------------------------------------+
| F5   | If the sign-off's extraction leaves fill     | medium   | Extractions with and without fill are        | The extraction comparison with and       |
|      | out, a path at +0.05 ns without fill and     |          | compared on the same nets. If fill is left   | without fill in the run record; setup    |
|      | -0.05 ns with grounded fill passes a repair  |          | out, repairs ahead of fill use the           | and hold at slow and fast with grounded  |
|      | ahead of fill, and the hand-off Liberty      |          | grounded-fill parasitics by corner, and the  | fill                                     |
|      | equals release 4.0's, so the chip times the  |          | hand-off Liberty at slow and fast comes from |                                          |
|      | block without its fill.                      |          | the grounded-fill extraction, marked as an   |                                          |
|      |                                              |          | estimate, with the fill-blind pair beside it |                                          |
|      |                                              |          | (plan, section 15.7).                        |                                          |
+------+----------------------------------------------+----------+----------------------------------------------+------------------------------------------+

The reviewer found the rest of what it worked through sound: the northeast
window with the keep-out (24.1% of its area, the rest needing about 33%, which
the macros' own metal helps on Metal1 to Metal4), fill over the macros on
Metal5 and TopMetal1, TopMetal1 near 40% with straps and fill against its
maximum of 70%, Metal2 to Metal5 under their maxima, GatPoly's 15%, the power
cost of the fill (about 0.5 mW), the static drop, setup with about 10% more
wire capacitance, the abstract, LVS with floating fill and the DRC's run time.
