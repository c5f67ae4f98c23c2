==========================================
npd NPRACH beamspace detector: design plan
==========================================

1 Design
========

The npd block detects NB-IoT random-access preambles (NPRACH) for a 16-antenna
radio unit. It is hardened as one flat IHP SG13G2 macro at 115 MHz. A capture
buffer on the west edge replays the preamble window of one carrier at a time
over a 320-bit valid/ready stream, and the block serves eight carriers in turn.
Each window is combined per symbol group, turned into 16 spatial beams,
correlated differentially across the frequency hops of every start subcarrier,
and searched over 64 timing bins. Up to four detections and one summary word
per window leave on a 64-bit report port on the east edge. A 32-bit AXI4-Lite
slave on the south edge holds the per-carrier configuration and the status.

The sizing parameter is ``LANES``, the number of beam lanes through the
multiply-accumulate (``npd_pkg``). It is 1, the value whose first synthesis
lay nearer the planned size, and the design also works at 2. A subcarrier slot
takes ``SLOT_CYCLES`` = 16 / ``LANES`` cycles.

The main figures of the block are given in the following table.

===================================  =====================================
Figure                               Value
===================================  =====================================
Core clock (``clk_core``)            115 MHz (8.70 ns)
Register clock (``clk_cfg``)         57.5 MHz, ``clk_core`` divided by two
Subcarrier slot                      16 cycles (8 at two lanes)
Accumulation, 32 repetitions         98,304 cycles (49,152 at two lanes)
Timing search, last beat to summary  50,000 cycles at most
Slot latency, fifth beat to write    32 cycles at most (24 at two lanes)
Standard cells                       46,806 planned, by unit (first estimate 32,000)
SRAM macros                          8 (0.921 mm²)
===================================  =====================================

The units are listed in data-flow order in the following table. Each is one
module in one file under ``rtl/``.

====================  ====================  =========================================================
Unit                  Module                Function
====================  ====================  =========================================================
Replay input          npd_replay_in         Port register, ready pacing, framing
Sequencer             npd_sequencer         Window, group and subcarrier counters, command handling
Hopping generator     npd_hop_gen           Candidate, previous subcarrier and hop of each slot
Symbol combiner       npd_combiner          Sum of the five symbols per antenna
Beam transform        npd_beam_transform    16-point spatial DFT, radix 4 by 4
Corner turn           npd_corner_turn       16 parallel beams into ``LANES`` serial lanes
Beam lane             npd_lane              Beam-group buffer, product, saturating accumulate
Timing search         npd_timing_search     64-bin timing transform, noise sum, four strongest
Report port           npd_report            Report words, output register, valid/ready
Register file         npd_regs              AXI4-Lite slave, configuration, status (``clk_cfg``)
Wrappers              npd_sram_sp,          SRAM macros, clock-gate cell, reset synchronizer
                      npd_sram_tp,
                      npd_clock_gate,
                      npd_reset_sync
====================  ====================  =========================================================

2 Function
==========

The reference model in ``model/npd_model.py`` and the RTL are bit-identical. The
rules below fix every bit. Two operators are used throughout.
``round_half_away(v / 2^k)`` is ``(v + 2^(k-1) - (v < 0 ? 1 : 0)) >>> k`` with an
arithmetic shift, and ``satN(v)`` clamps ``v`` to [-2^(N-1), 2^(N-1) - 1].

2.1 Windows
-----------

A window of R repetitions (R = 1 to 32) has 4R symbol groups (i = 0 to 4R - 1).
Each group has 48 subcarriers (s = 0 to 47) and each subcarrier has 5 symbols
(j = 0 to 4). The beats arrive with i outermost, then s, then j, so a window is
4R x 48 x 5 beats. A slot is the 5 beats of one subcarrier of one group. Each
beat carries one 10-bit complex sample per antenna (bit layout in the interface
specification, section 2).

2.2 Symbol combiner
-------------------

Each antenna's I and Q are summed over the 5 symbols of a slot. The 13-bit sum is
exact.

2.3 Beam transform
------------------

Beam k (k = 0 to 15) of a slot is X(k) = sum over n of x(n) Wr(kn mod 16), with
antenna n and Wr(m) = round(1024 exp(-j 2 pi m / 16)) as 12-bit signed I and Q.
The sum is exact in 28 bits. Each component of the beam is
``sat12(round_half_away(X / 2^12))``.

The RTL factors the transform into two radix-4 stages (n = 4 n1 + n2,
k = k1 + 4 k2) with the middle twiddle Wr(k1 n2) and exact intermediates. This is
bit-identical to the direct form because Wr(m + 4q) = (-j)^q Wr(m) holds exactly
for the rounded table. The model keeps both forms, and a unit test checks that
they agree on every input tried.

2.4 Frequency hopping
---------------------

Hopping follows 3GPP TS 36.211, section 10.1.6.1, with 12 subcarriers per set,
four sets and no offset. The candidate c = 0 to 47 is the start subcarrier. A
subcarrier s has the set s div 12 and the local index l = s mod 12. For a
candidate, l_0 = c mod 12 and the local index moves from group to group as
follows:

* i mod 4 = 1 or 3: l_i = l_(i-1) xor 1 (+1 from even, -1 from odd).
* i mod 4 = 2: l_i = (l_(i-1) + 6) mod 12 (+6 below 6, -6 otherwise).
* i mod 4 = 0, i > 0: l_i = (l_0 + f(i/4)) mod 12.

Here f(t) = (f(t-1) + (sum over n = 10t+1 to 10t+9 of c(n) 2^(n-(10t+1))) mod 11 + 1)
mod 12 with f(-1) = 0, and c(n) is the Gold sequence of 3GPP TS 36.211,
section 7.2 (Nc = 1600, x1(0) = 1, x1(1 to 30) = 0, x2 initialized with
c_init = cell identity). Cell identities 504 to 511 are used as c_init as they
are.

The same rule has a closed form. With O_t = f(t) for t > 0 and O_0 = 0, the
local index of group 4t + r is as follows:

* r = 0: (l_0 + O_t) mod 12.
* r = 1: that value xor 1.
* r = 2: (that value xor 1) + 6, mod 12.
* r = 3: that value + 6, mod 12.

The slot of group i = 4t + r at subcarrier s is inverted to its candidate. The
base is l for r = 0, l xor 1 for r = 1, ((l + 6) mod 12) xor 1 for r = 2 and
(l + 6) mod 12 for r = 3. Then l_0 = (base - O_t) mod 12 and c = 12 (s div 12) + l_0.
For r other than 0 the previous subcarrier is 12 (s div 12) + (l xor 1) for r = 1
and 3, and 12 (s div 12) + ((l + 6) mod 12) for r = 2. The hop distance is 1 for
r = 1 and 3 and 6 for r = 2. The hop is a minus hop for r = 1 or 3 with l even,
and for r = 2 with l < 6. Every group maps the 48 subcarriers one to one onto
the 48 candidates.

2.5 Differential product and accumulation
-----------------------------------------

For r other than 0, every beam b of the slot is multiplied by the conjugate of the
same beam at the previous subcarrier in group i - 1, so that P = B_i(s, b)
conj(B_(i-1)(s_prev, b)). On a minus hop P is conjugated. Each component is then
``sat11(round_half_away(P / 2^13))``. With both beams at (-2048, -2048) the real
part rounds to 1024 and saturates to 1023. The conjugate is taken on the exact
product, before rounding. On a minus hop with B_i = (-2048, -2048) and B_(i-1) =
(2047, -2048) the imaginary part is then 1023.75, which rounds to 1024 and
saturates to 1023, where a conjugate after rounding would give +1024.

Groups with r = 0 give no product, but their beams are still written into the
beam-group buffer.

The product is added with 16-bit saturation into the accumulator of beam b,
candidate c and hop distance. The first write of an accumulator in a window
stores the product instead of adding it, which is group 1 for hop distance 1 and
group 2 for hop distance 6. No clear pass is needed.

2.6 Timing search
-----------------

For every candidate and beam the search forms
X(k) = A1 V(k) + A6 V(6k mod 64), k = 0 to 63, from the hop-1 and hop-6
accumulators, with V(m) = round(1024 exp(+j 2 pi m / 64)) as 12-bit signed I and
Q. Each component of X is ``round_half_away(X / 2^10)``, which always fits 18 bits
signed, and the metric M = Xi^2 + Xq^2 is 36 bits unsigned. A device whose
signal is delayed by d/64 of the symbol peaks at bin k = d, because the hop of
one subcarrier turns its phase by -2 pi d / 64 and the positive exponent of V
undoes it. Bin k therefore means a delay of k/64 of the symbol (k x 4.17 us),
modulo one symbol.

Note that the peak is shallow along one direction. Since 5 x 13 = 65 = 1 mod 64,
bins d + 13 and d - 13 lie within 0.5% of the metric at bin d, so at a low
signal-to-noise ratio the reported bin can be off by a multiple of 13. A
preamble strong enough to saturate the 12-bit beams can also give a wrong bin.

The noise sum is the exact sum of ``|A1|^2 + |A6|^2`` over all 48 candidates and
16 beams (42 bits unsigned), and the noise mean is N = sum / 768. On this scale
the mean of M over the 64 bins equals ``|A1|^2 + |A6|^2`` within rounding, so N is
the mean metric.

The search runs in the order candidate 0 to 47, beam 0 to 15, bin 0 to 63. The
peak of a candidate is its largest M, and on equal M the earlier beam, then the
earlier bin, is kept. A list of up to four candidates is kept sorted by peak,
strongest first. A candidate enters when the list has a free entry or its peak
is strictly larger than the peak of the fourth entry. It is placed after every
entry whose peak is greater than or equal to its own, so ties go to the lower
candidate. When the search ends, the entries whose peak passes the threshold are
reported in list order. They form a prefix of the list (0 to 4 entries).

A peak passes when M x 768 x 256 > T x sum, with the carrier's 16-bit threshold T
in unsigned fixed point with 8 fraction bits. The compare is strict, so an
all-zero window never detects.

2.7 Report
----------

Each completed window gives its detection words in list order and then exactly
one summary word. A window that is abandoned (framing error, abort command or
core reset) gives no words. The word layouts are given in the interface
specification, section 3.

3 Pipeline and latency
======================

3.1 Pacing
----------

The input accepts at most 5 beats per slot. The fifth beat of a slot is accepted
no earlier than ``SLOT_CYCLES`` cycles after the fifth beat of the previous slot,
of this window or the one before. Beats 0 to 3 of the next slot can be accepted
earlier. With an always-valid source a slot therefore takes exactly
``SLOT_CYCLES`` cycles, and gaps in ``replay_valid`` only stretch the slot in
which they occur. Because the transform starts once per fifth beat, the pacing
rule alone keeps every slot in the lanes for its full ``SLOT_CYCLES`` cycles.

3.2 Latency budget
------------------

The latency is counted from the cycle in which the fifth beat of a slot is
accepted at the replay port to the final accumulator write of that slot. The
bound is ``SLOT_CYCLES`` + 16 cycles, which is 24 at two lanes and 32 at one. The
budget is given in the following table.

==================================================  ==============  =============
Step                                                LANES = 2       LANES = 1
==================================================  ==============  =============
Input port register                                 1               1
Combiner, fifth symbol                              1               1
Transform pipeline                                  4               4
Corner-turn register                                1               1
Serial issue, last beam of a lane                   7               15
Beam-group read and data register                   2               2
Multiply by conjugate and round                     2               2
Saturating add                                      1               1
Accumulator write                                   1               1
Total                                               20              28
==================================================  ==============  =============

The latency cannot be seen at the ports. An RTL assertion and a unit testbench
of the lane measure it.

3.3 Timing search
-----------------

The search starts when the last accumulator write of the window has drained and
the report port has accepted the summary word of the previous window. It takes
one bin per cycle, 48 x 16 x 64 = 49,152 cycles, plus its pipeline. The summary
word is offered within 50,000 cycles of the last beat of the window when the
report sink is always ready. A 32-repetition window accumulates in
128 x 48 x 16 = 98,304 cycles at one lane (49,152 at two).

The accumulators hold one window, so ``replay_ready`` stays low from the last
beat of a window until its search has finished. This includes the wait for the
previous summary word, so a stalled report sink never loses a word.

4 Memories
==========

The eight macros are the kit's. Their instance names are fixed, and they sit
directly in ``npd`` so that the floorplan finds them by query. The banks are
listed in the following table.

==================  ================================  ===================================  =======================================================
Bank                Macro                             Instances                            Mapping
==================  ================================  ===================================  =======================================================
Beam-group buffer   RM_IHPSG13_1P_512x32_c2_bm_bist   u_bgbuf_p0_l0, u_bgbuf_p0_l1,        parity p = i mod 2 of the writing group, lane l.
                                                      u_bgbuf_p1_l0, u_bgbuf_p1_l1         Address s x 8 + beam in lane, data {Q12, I12}, bits 31:24 zero
Accumulators        RM_IHPSG13_2P_512x32_c2_bm_bist   u_accbank_l0_h1, u_accbank_l0_h6,    lane l, hop distance. Address c x 8 + beam in lane,
                                                      u_accbank_l1_h1, u_accbank_l1_h6     data {Q16, I16}. Port A reads, port B writes
==================  ================================  ===================================  =======================================================

Lane l holds beams 8l to 8l + 7 at two lanes. At one lane the bank lane index is
beam bit 3 and the beam in lane is beam[2:0], so the same eight macros are used.
Of each macro, 384 of the 512 words are used.

The wrappers ``npd_sram_sp`` and ``npd_sram_tp`` instantiate the macro as
``u_macro``, tie every BIST input to 0, A_DLY and B_DLY to 1 and BM to all ones,
and register the read data in a flop on ``clk_core`` with no logic between the
macro output and the flop. Read
data requested at edge n is therefore usable in cycle n + 2. The slow-corner
access time is 6.4 to 6.6 ns of the 8.70 ns period, so nothing else is placed in
that cycle.

Group i writes its beams into parity i mod 2 and reads the beams of group i - 1
from the other parity, in the same cycle and for the same beam. A read issued
earlier would meet the write of the last subcarrier of group i - 1 on the same
single-port bank at every group boundary. The accumulator read of a beam is
timed so that its data meets the product, and the sum is written through port B.
A read and a write never meet on one accumulator address within a group, because
each candidate occupies one subcarrier per group. RTL assertions check that a
beam-group bank never gets a read and a write in one cycle and that an
accumulator address is never read while a write to it is in flight.

Port A of the accumulator banks is shared by the lanes and the timing search
through a multiplexer in ``npd``. The search runs only while the input is held
not ready and the last write has drained, so the two never request in the same
cycle.

5 Clocks and resets
===================

5.1 Clocks
----------

``clk_core`` runs at 115 MHz. ``clk_cfg`` runs at 57.5 MHz and is divided by two
from ``clk_core`` in the chip's clock unit, with rising edges aligned at the
block's pins. Both are timed together as synchronous clocks, and no signal
between them passes a synchronizer. A level is sampled directly. An event from
the core reaches the register file as a toggle, because a one-cycle pulse of
``clk_core`` can fall between two edges of ``clk_cfg``. A command from the
register file to the core is a toggle as well, so that the core acts on it once.

The skew between the ``clk_core`` and ``clk_cfg`` pins is budgeted at 100 ps at
most. The SDC adds it to the uncertainty of every path between the two clocks
(360 ps for setup and 150 ps for hold), and the integration notes state it as a
chip-level requirement on the clock unit.

5.2 Resets
----------

``rst_core_n`` and ``rst_cfg_n`` are active low and asynchronous at the pins.
``npd_reset_sync`` passes both the assertion and the release of each through two
flops on the domain's own clock. The synchronizer flops have no reset, and the
output is the pin itself when ``scan_mode`` is high. Every other flop takes the
synchronized reset on its asynchronous clear, since the kit has only resettable
flops (dfrbp). A reset of one domain is therefore a synchronous event for the
other and cannot make a flop of the other domain metastable.

Each reset must stay low for at least 4 ``clk_cfg`` cycles (8 ``clk_core``
cycles), alone or together with the other. The length is set by the slower
domain. The pin can fall up to one cycle before the first sampling edge, the
synchronizer then takes 2 cycles of its own clock to assert, and the other
domain must see the asserted level on at least one of its own edges to reload
its toggle copies. For ``rst_cfg_n`` this is 1 + 2 + 1 = 4 ``clk_cfg`` cycles,
and for ``rst_core_n`` it is less. Every flop behind a synchronizer clears as
soon as it asserts, so the pipelines and handshakes need no extra cycles. The
clocks run whenever a functional reset is applied.

Every toggle pair has its sending flop in one domain and its receiving copy in
the other. The copy follows the toggle in every cycle, and a reset of either
domain clears its own flops. A difference is acted on only while both domains
are out of reset, and not in the first cycle after the receiving domain's own
reset, so a reset of one side neither repeats a command nor invents an event.
The register file's ``CMD_PENDING`` and ``START_PENDING`` compare a toggle of
its own with the core's copy, which the core reset clears. Each is therefore
masked by a sent flag that rises with the toggle and falls once the copy has
taken it or the core's synchronized reset asserts, and the ``CMD`` hold-off
reads the masked bit.

A register-file reset alone returns every register to its default, so
``CTRL.ENABLE`` is 0. The core finishes the window in progress, including its
search and report words, with the configuration it latched on the window's
``replay_sop`` beat. It then idles with ``replay_ready`` low until ``ENABLE`` is
set again.

A core reset alone clears the pipeline, the sequencer, the search and the report
port. ``replay_ready`` and ``report_valid`` are low for its whole length, and the
window in progress and any unsent words are lost. The registers keep their
values, and ``STATUS.CORE_RESET`` is set while the register file sees the core's
synchronized reset asserted. A write to ``CMD`` is held off (AWREADY and WREADY
low) while the core is in reset, so the command is performed once the core is
out of reset and is never lost. After a core reset the input accepts and drops
beats until a ``replay_sop`` beat.

No port accepts a transfer while the logic behind it is in reset. The outcome at
each port is given in the interface specification, section 5.

6 Modes and scan
================

The block has two modes, ``func`` and ``shift``. In ``shift`` both clock pins
carry the 25 MHz test clock in phase, ``scan_mode`` and ``scan_en`` are high, and
eight chains balanced within 10% shift from ``scan_in[7:0]`` to ``scan_out[7:0]``.
A chain that passes from one clock domain to the other gets a lockup latch.
``scan_mode`` bypasses the reset synchronizers. ``scan_out`` is tied to 0 in the
RTL until the chains are stitched.

The transform with the corner turn, each lane and the timing search have their
own clock gate, ``npd_clock_gate`` around the kit's ``sg13g2_slgcp_1`` (GCLK,
GATE, CLK, SCE), with SCE on ``scan_en``. The gate enables come from flops. The
SRAM macros are clocked ungated.

7 Floorplan and clocking
========================

7.1 Outline
-----------

The outline is a 3:2 rectangle at 46% starting utilization, where utilization is
the standard-cell and macro area of the floorplanned netlist (scan flops
included) over the core area less the keep-out. The macros take 0.921 mm². With
no full-adder cell in the library an adder bit costs about 47 um² and a scan flop
63.5 um². A bottom-up count gives about 0.43 mm² for the parallel transform,
0.10 mm² for two lanes, 0.14 mm² for the timing search and 0.20 mm² for the rest,
which is 0.87 mm² or about 40,000 cells. The transform's registers are kept to
what its stage delays need.

At 46% the block needs (0.921 + 0.87) / 0.46 = 3.89 mm² of core area outside the
keep-out. A 3:2 rectangle of height H with a square keep-out of side H/4 has
1.5 H² - H²/16 = 1.4375 H² of it, so H is about 1,645 um. The first estimate of
the outline is about 2,460 by 1,640 um with a 410 um keep-out.

The first synthesis gave 51,841 cells at two lanes and 46,938 at one, so
``LANES`` is 1. The planned size is the bottom-up count of that netlist by
unit, 46,806 cells, which replaces the first estimate of 32,000. The count by
unit is given in the following table (synthesis at ``LANES`` = 1, commit
4debcc4, before the scan flops are swapped in).

==================  ======  =====  ===========
Unit                Cells   Flops  Area (um²)
==================  ======  =====  ===========
Beam transform      18,460  1,043  224,718
Timing search       12,604    786  149,880
Lane                 4,751    296   56,561
Combiner             4,636    824   76,622
Corner turn          1,311    412   27,697
Register file        1,277    291   22,795
SRAM wrappers        1,156    240  (macros)
Replay input         1,079    322   22,072
Hopping generator      615    114   10,344
Sequencer              511    123    9,755
Report                 385     70    6,443
Top level               21  n/a    n/a
Total               46,806  n/a    n/a
==================  ======  =====  ===========

The first estimate took an adder bit and a flop as whole cells. The constant
twiddle products and adder trees of the transform map instead to many small
gates, so the cells are more and smaller than estimated: the standard cells
take 0.692 mm² with scan flops, against the 0.87 mm² of the estimate. With the
macros this is 1.613 mm², so the core less the keep-out needs 3.507 mm² and
H = (3.507 mm² / 1.4375)^1/2 = 1,562 um. Rounded to whole rows and sites, the
outline is 2,347.20 by 1,564.92 um with a keep-out of 393.12 um and 46.11%
starting utilization.

The RTL was frozen at commit f98684d. The outline is fixed from then on at
2,347.20 by 1,564.92 um, a die area of 3.673 mm², and a later RTL change needs
a reason from a report, a review or a failing test.

7.2 Keep-out
------------

A square at the northeast corner, a quarter of the block height on a side, is
kept free for the LO synthesizer's VCO and loop filter. It holds no cell, row,
routing, power strap or pin on any layer, and the abstract leaves it free.

7.3 Macros
----------

All macro pins lie on one long edge, and every macro is oriented so that this
edge faces the core. The placement is given in the following table.

========================================================  ===========  ===============================================
Place                                                     Orientation  Macros, west to east or south to north
========================================================  ===========  ===============================================
North strip, flush with the north edge from the west      R0           u_accbank_l1_h1, u_accbank_l1_h6, u_bgbuf_p0_l1
East column, flush with the east edge below the keep-out  R270         u_bgbuf_p1_l0, u_bgbuf_p1_l1
South strip, flush with the south edge from x = 200 um    MX           u_accbank_l0_h1, u_accbank_l0_h6, u_bgbuf_p0_l0
========================================================  ===========  ===============================================

The north strip is 1,818 um long with 15 um gaps and ends 134 um short of the
keep-out. The east column is 848 um tall from y = 260 um and ends 63 um below
the keep-out, with its pins facing west. The south strip ends near
x = 2,020 um. The floorplan check in CI holds the pin edge of every macro to face
the core.

7.4 Logic and pins
------------------

The placer is timing-driven and places the units by their connections, with
no region or guide. The logic band between the strips follows the data. The
replay register and combiner sit at the west edge, and the transform fills the
band west of center. The corner turn lies along the transform's east
edge, which keeps the 384-bit beam bus short. At one lane a single lane serves
both accumulator strips, so it sits mid-band east of center, between the
beam-group banks of the north strip and the east column. The timing search
sits east of center in the south half, below the lane and beside the south
accumulator banks that it reads, and reaches into the southeast beside the
report register. The register file, sequencer and hopping generator sit
together in the southwest, where the sequencer's configuration comes from. The
northeast of the band, below the north strip's east end, holds few cells. The pin edges and budgets are given in the
following table.

==================  =======================================  ======================  ====================
Interface           Edge                                     Budget                  Clock
==================  =======================================  ======================  ====================
Replay stream       West, about 650 um centered on the       3.5 ns in and out       ``clk_core``
                    combiner, Metal3 and Metal5
Report port         East, y = 20 to 240 um                   4.35 ns in and out      ``clk_core``
AXI4-Lite           South, southwest corner                  7.8 ns of 17.40 ns      ``clk_cfg``
Clocks, resets      South, southwest corner                  resets asynchronous
Scan                South, southwest corner                  25% of the period       test clock
==================  =======================================  ======================  ====================

The north edge has no pins. Every port sees an ``sg13g2_buf_4`` driver and a
10 fF load.

7.5 Routing and power
---------------------

Signals route on Metal1 to TopMetal1. Nothing is drawn on TopMetal2, which
belongs to the top level. The grid has Metal1 rails, horizontal Metal5 straps
that cross the macros' Metal4 supply pins, and vertical TopMetal1 straps that
are the block's supply pins. The pitch of the straps is set by the static IR-drop
limit of 3% of 1.2 V on each rail. The rotated east-column macros have horizontal
Metal4 supply pins, which TopMetal1 reaches through Metal5 landings. VDDARRAY!
joins VDD.

7.6 Clock trees
---------------

``clk_core`` and ``clk_cfg`` enter on the south edge, and ``clk_cfg`` is defined
at its own pin as ``clk_core`` divided by two with aligned rising edges. The
macro clock pins are taken from the tree about 0.5 ns ahead of the registers,
which gains read margin at the data flops and hold margin at the macro inputs.
Hold into the SRAM inputs is worst at the slow corner, where the data hold time
is 0.95 to 1.06 ns.

The clock pins sit in the southwest corner, beside the register file. The
``clk_core`` tree is balanced, so its insertion follows its farthest sinks and
not the distance of each register. Pins in the middle of the south edge would
shorten the farthest reach by about a quarter, but the south strip of macros
occupies that edge from x = 200 to 2,020 um. The figures that decided against
the move are in the integration notes, section 3.

7.7 Spare cells
---------------

Spare cells take metal-only changes after tape-out. They are about 1% of the
logic cells, which is 470 of the 46,806 planned. A group holds the cells that
a small fix needs, as given in the following table, and has its own tie-low
and tie-high cells.

=================  =====  ==========================================
Cell               Count  Use
=================  =====  ==========================================
sg13g2_inv_2       2      Inversion, small delay
sg13g2_buf_2       2      Buffering, hold delay
sg13g2_nand2_2     2      Two-input logic
sg13g2_nor2_2      2      Two-input logic
sg13g2_and2_1      1      Two-input logic
sg13g2_or2_1       1      Two-input logic
sg13g2_mux2_1      1      Select
sg13g2_dfrbpq_1    1      Register with reset
=================  =====  ==========================================

At 12 cells a group this is 39 groups. They lie on a grid of 8 columns and 5
rows over the logic band between the macro strips, with cells of about 268 by
220 um, so that every point of the band has a group within about 250 um. The
one grid point inside the keep-out holds no group, which leaves 39 groups and
468 cells. The groups are created after global placement, every input is tied
(reset inputs high, all others low), and every output stays open. The gates
and tie cells are kept from repair. The flops stay free, because the tree
builder stops at a kept flop; they are clocked from the nearest leaf of the
``clk_core`` tree with a free load, so that they add no level to the tree.

8 Verification
==============

The testbench is written from this specification and the interface
specification, not from the RTL. It reads the stimulus
and expected words that ``model/gen_cases.py`` writes into ``tests/cases/`` and
checks every report word bit for bit. Its runs are listed in the following
table.

==============  ==========================================================================
Run             Content
==============  ==========================================================================
workload        Eight carriers of 8 repetitions, always-valid source, always-ready sink
stalls          Random gaps on both ports, ``report_ready`` low across two windows
reps            Windows of 1 and 32 repetitions
saturation      Full-scale inputs at the sign corners
threshold       One window with T just passing and just failing its strongest peak
ties            Equal peaks and more than four candidates above threshold
framing         Early ``replay_sop``, windows shorter and longer than programmed, abort
resets          Each reset alone in mid-traffic, both together at the minimum length
axi             Register access, strobes, collisions and the ``CMD`` hold-off
gaps            Gaps in ``replay_valid`` within slots, checked against the pacing rule
clipping        Release 1.1: clipping windows of 17 and 32 repetitions, each followed by a
                clean one at 1, 2, 8 and 32 repetitions, and windows that just clip and
                just do not
abandon         Release 1.1: a clipping window cut by an early start beat and by the abort
                command, the next start within 27 cycles of the fifth beat, and
                ``report_ready`` low across a clipping and a clean carrier in both orders
==============  ==========================================================================

The last two runs belong to release 1.1 and stand in ``eco/bench.patch``, with
the model's ``SAT`` and the cases that ``model/gen_cases.py`` adds for them.
In release 1.1 every run checks bit 56 of every summary word and the ``ID``
value.

The workload run prints ``FIGURE slot_cycles N``, ``FIGURE lanes N`` and
``FIGURE search_cycles N``. The locked goals hold the slot cycles times the lanes
to at most 16 and the search cycles to at most 50,000. The model's own unit tests
are in ``model/test_model.py``.

9 Release 1.1
=============

9.1 Change
----------

Release 1.1 is a metal-only change on release 1.0 (commit b862c5c). It keeps
every base layer of 1.0, so the same cells stand in the same places with the
same pins, outline and clock tree, and the new logic is built from the spare
cells of section 7.7. Two functions change.

* Bit 56 of the summary word, ``SAT``, is 1 when at least one accumulator add
  of that window clipped, on either hop, in I or Q, for any beam and candidate.
  Bits 55:42 stay zero. The detection words are unchanged, and their bit 56 is
  still a candidate bit.
* The ``ID`` register reads 0x4E504432 (1.0: 0x4E504431), so that software can
  tell the metal revision. Nothing else in the register map changes.

A clip is a cycle of the add stage (stage 5 of the lane) that carries a valid
add, is not the accumulator's first write, and overflows the 16-bit I or Q
sum. The adder runs on every lane clock, on empty cycles and first writes too,
with stale bank data, so its overflow alone is not a clip.

The frozen RTL and scripts of release 1.0 stay in the tree, so that make
rebuilds the 1.0 layout unchanged. The RTL change is ``eco/rtl.patch`` and the
bench change ``eco/bench.patch``. make applies both to a copy of the project
(``make eco-TARGET``), which is signed off with ``eco/npd-1.1.toml``.

9.2 Saturation flag
-------------------

``SAT`` takes two registers, because the next carrier can accumulate while the
previous carrier's words wait at a stalled report port. Both are listed in
the following table.

=================  ===========================  =============================  ==========================  ==================
Register           RTL                          Clock                          Loads                       Reset
=================  ===========================  =============================  ==========================  ==================
Collecting         ``g_lane[l].u_lane.sat``     ``clk_core``, ungated leaf     When ``valid4`` is high:    None
                                                                               ``!first4 && (sat ||
                                                                               overflow)``
Holding            ``res_sat`` in ``npd``       ``clk_core``, ungated leaf     ``OR`` of the lanes'        None
                                                                               flags when
                                                                               ``search_start`` is high
=================  ===========================  =============================  ==========================  ==================

The collecting register is set by a clip and cleared by the lane's own first
writes. First writes open every window, and they follow, in pipeline order,
every add still in flight from an abandoned window. A clear at the window's
start beat would come before those adds, and their clips would reach the next
window. A clip needs at least 32 adds into one accumulator, so no clip of a
window can come before its last first write. The register is on an ungated
leaf. ``valid4`` is low whenever the lane's clock gate is shut, so the register
holds then exactly as a register on the gated leaf would.

The holding register copies the collecting register in the cycle after the
sequencer launches the search. The launch waits until the lanes are idle, so
every clip of the window has reached the collecting register, and until the
previous summary word has been accepted (section 2.7). The report takes bit 56
of the summary word from the holding register when it loads the word, and
its output register holds the word through a stall.

Neither register has a reset, since each is built from a spare flop whose reset
pin is tied inactive. A core reset clears the lane's valid flags, so the
collecting register holds until the next window. The first window after any
reset starts with first writes, which clear it before its first possible clip,
and its search start loads the holding register before its summary word. Every
summary word after a reset therefore carries a defined ``SAT``. An abort or a
framing error abandons the window in the same way: its adds still in flight may
set the collecting register, and the first writes of the next window clear it.
An abort during a search leaves the holding register loaded with the abandoned
window's flag, and the next search start loads it again before any summary word
leaves.

9.3 Spare cells
---------------

The change uses 16 spare cells of 7 groups, listed in the following table with
the nets they join. ``doc/spares.rst`` gives the clock leaf and clock gate of
every spare flop, read from the 1.0 netlist, and the cells used and left.

====================  ==================================================================
Cell                  Function
====================  ==================================================================
spare_4_2_nand2_2_0   Overflow in I or Q, from the adder's two overflow terms
spare_4_1_or2_1_0     Set by an overflow
spare_4_1_and2_1_0    Cleared by a first write (``first4`` inverted)
spare_4_1_mux2_1_0    Loaded when ``valid4`` is high
spare_4_1_dfrbpq_1_0  Collecting register, ungated leaf ``clknet_leaf_245_clk_core``
spare_1_0_buf_2_0     Search start, first repeater
spare_3_0_buf_2_0     Search start, second repeater
spare_4_0_mux2_1_0    Loaded at the search start
spare_4_0_dfrbpq_1_0  Holding register, ungated leaf ``clknet_leaf_228_clk_core``
spare_6_0_buf_2_0     Flag repeater towards the report
spare_7_0_and2_1_0    Flag gated by the summary word's load term
spare_7_0_or2_1_0     Report register bit 56 input
spare_0_0_inv_2_0     ID read term inverted
spare_0_0_inv_2_1     ID read term, inverted again, so that the 1.0 term keeps 8 loads
spare_0_0_and2_1_0    Read data bit 0 cleared on an ID read
spare_0_0_or2_1_0     Read data bit 1 set on an ID read
====================  ==================================================================

The tapped nets of the 1.0 netlist were found by simulating it against the
RTL's terms: the two adder nets that are low exactly when the I or Q add
overflows, the summary word's load term in the report, and the ID read term in
the register file. ``flow/change.tcl`` names each tapped net by its driving pin
and checks the driver's cell, so that a base other than release 1.0 stops the
stage. Both flops sit on ungated ``clk_core`` leaves, which section 9.2
allows (finding E1); the flop on the lane's own gated leaf (``spare_5_2``) is
about 380 um from the adder, against 300 um for ``spare_4_1``.

9.4 Layout
----------

The touched nets lose their wires and are routed again on Metal2 and Metal3
alone, which changes the Metal1, Via1, Metal2, Via2 and Metal3 masks. Via3 to
TopMetal1 and every base layer stay as in release 1.0, and the sign-off's
frozen check holds them. The clip path runs from the accumulator bank's read
register through the adder's carry chain and four spare gates; its slack is
measured at the first routing of the change (run 13).

9.5 Freeze record
-----------------

The RTL was frozen at commit f98684d (section 7.1). The changes since then
are listed in the following table.

=========  =======================  ==========================================================
Release    Change                   Reason
=========  =======================  ==========================================================
1.1        ``eco/rtl.patch``:       Saturation flag in the summary word and the ID revision,
           ``npd``, ``npd_lane``,   requested as a metal-only change on release 1.0
           ``npd_report``,
           ``npd_regs``
2.0        ``grade/rtl.patch``:     Drain wait taken from the package's count of the stages
           ``npd_pkg``,             upstream of the lanes, and an assertion that the search
           ``npd_sequencer``,       never starts while a slot is upstream (design review, G1).
           ``npd``                  The netlist is unchanged.
2.1        ``lp/rtl.patch``:        Clock gates on the banks that hold in most cycles, the
           every unit but the       lane gate narrowed to product slots and the unread
           transform, corner turn,  beam-group writes dropped (section 11)
           hopping generator and
           timing search
3.1        ``bist/rtl.patch``:      Memory self-test of the eight macros, its registers and
           ``npd_mbist``,           the ``ID`` 0x4E504433 (section 13)
           ``npd_mbist_collar``,
           ``npd``, ``npd_pkg``,
           ``npd_regs``,
           ``npd_sram_sp``,
           ``npd_sram_tp``
4.0        ``sp/rtl.patch``:        Single-port banks that hold two beams a word, their access
           ``npd_sram_sp``,         schedule, the search's pair reads, even slot distances at
           ``npd_lane``,            two lanes, and the self-test on six macros with 6-bit
           ``npd_corner_turn``,     failing-bit fields and ``ID`` 0x4E504434 (section 14).
                                    ``npd_sram_tp`` is removed.
           ``npd_timing_search``,
           ``npd_sequencer``,
           ``npd_mbist``,
           ``npd_mbist_collar``,
           ``npd_regs``,
           ``npd_pkg``, ``npd``
=========  =======================  ==========================================================

10 Release 2.0: the 125 MHz grade
=================================

10.1 Grade
----------

Release 2.0 is release 1.1's function closed at 125 MHz, as a drop-in
replacement for the 115 MHz macro in the same slot. The outline
(2,347.20 by 1,564.92 um), the keep-out (393.12 um square), the layers, the
pins, their order and positions, the register map (``ID`` 0x4E504432) and
summary bit 56 (``SAT``) are those of release 1.1, and every cycle count of
this specification stands. It is a new layout from synthesis on, so every mask
is new. Its sign-off level is ``npd_125``, with the clocks, modes, port
prefixes and macro instance names of ``npd``. The clocks of the grade are given
in the following table.

==========  ==========  ========  ===============================================
Clock       Frequency   Period    Timing
==========  ==========  ========  ===============================================
clk_core    125 MHz     8.00 ns   Slow corner (1.08 V, 125 C) for setup, slow and
                                  fast for hold
clk_cfg     62.5 MHz    16.00 ns  ``clk_core`` / 2 in the chip's clock unit,
                                  rising edges aligned, synchronous
Test clock  25 MHz      40.00 ns  Both pins in phase in ``shift`` mode
==========  ==========  ========  ===============================================

The uncertainty (260 ps setup, 50 ps hold), the 5% derates and the 100 ps
skew between the clock pins are those of section 5.1. The port delays stay as
absolute figures, since they are the neighbours' own delays and wires and do
not scale with the clock.

10.2 Budgets at 8.00 ns
-----------------------

The budgets follow from the period less the setup uncertainty, 7.74 ns, and
the port delays count from the mean clock arrival at the registers. They are
listed in the following table with the worst slack measured on the final
layout (slow corner, extracted, ``make path-classes``, in ns unless stated).

=================  ==================================================  ==============  ==============
Item               Derivation                                          Budget          Measured
=================  ==================================================  ==============  ==============
Bank read          7.74 + 0.50 macro clock lead - 7.12 for the         1.12            +0.864 slack
                   macros' clock-to-output at 64 fF with the 5%
                   derate (6.78 x 1.05), for the data wire, the read
                   register's setup and the uncommon clock path
Macro inputs       7.74 - 0.50 macro clock lead                        7.24            +2.459 slack
Report outputs     8.00 - 0.26 - 4.35                                  3.39            +0.462 slack
``report_ready``   8.00 - 0.26 - 4.35 to every flop it enables         3.39            +2.646 slack
Replay inputs      8.00 - 0.26 - 3.50                                  4.24            +2.824 slack
``replay_ready``   8.00 - 0.26 - 3.50                                  4.24            +0.931 slack
AXI4-Lite          16.00 - 0.26 - 7.80, each way                       7.94            +5.353 slack
Lane latency       One slot plus 16 cycles at one lane                 32 cycles       27 cycles
Search             Last beat to summary word                           50,000 cycles   49,215 cycles
Die area           The outline of release 1.0                          3,673,200 um²   3,673,180 um²
Static drop        Of 1.2 V on each rail                               3%              0.063%
Power              Workload run, typical corner                        n/a             28.1 mW
=================  ==================================================  ==============  ==============

The timing figures are from the grade's final layout (runs 18 and 19 share
it), the cycle counts from the bench and the lane latency bench, and the area,
drop and power from the sign-off run 19. The power rises with the clock from
25.5 mW at 8.70 ns.

10.3 Changes and their reasons
------------------------------

Release 1.1's RTL was first taken through the flow at 8.00 ns unchanged (run
17). No path failed, at placement on ideal clocks (+0.137 ns) or in the final
layout (+0.512 ns). Synthesis at 8.00 ns maps the transform's adders and the
search's products to faster cells, which release 1.0 at 8.70 ns had not
needed. The changes of the grade are listed in the following table, each with
what calls for it.

===============================  ==========================================  ==========================================
Change                           Called for by                               Effect
===============================  ==========================================  ==========================================
Stage counts upstream of the     Design review G1: the drain wait must       The wait is 8 cycles as before; a stage
lanes in ``npd_pkg``             follow every stage added upstream           added upstream raises it
(``UPSTREAM_CYCLES`` = 7), the
drain wait taken from them
Assertion                        Design review G1                            No logic; fails in simulation if the
``search_after_upstream``                                                    search starts with a slot upstream
Read registers beside the        Run 17: 201 of 224 macro data pins drove    Every data pin drives its register alone,
macros' data pins                a repair buffer, 16 more over 15 fF         13 to 26 um away, under 9.4 fF
Clock leaves of at most 7        Run 18's first try: with leaves of 8 the    Every spare flop finds a leaf within the
registers                        tree left 21 leaves with room for 39        fanout limit of 8
                                 spare flops
===============================  ==========================================  ==========================================

The transform keeps its two data ranks in its four cycles (design review G3),
since no path of it fails and no cycle is added upstream. No unit is retimed,
and the report port needs no skid buffer, since ``report_ready`` reaches its
flops with 2.646 ns to spare. The grade's RTL synthesizes to the same netlist
as release 1.1's, so its equivalence to the RTL is proved on the same
netlist.

10.4 Size
---------

The first synthesis at 8.00 ns (run 17) gives 47,487 cells, which is the
planned size of the grade. It is 681 cells over the 46,806 planned for release
1.0 (section 7.1). The count by unit is given in the following table (before
the scan flops are swapped in).

==================  ======  =====  ===========  ==========
Unit                Cells   Flops  Area (um²)   Change
==================  ======  =====  ===========  ==========
Beam transform      18,822  1,043  226,739      +362
Timing search       12,949    786  153,473      +345
Lane                 4,775    297   56,463      +24
Combiner             4,576    824   76,348      -60
Corner turn          1,307    412   27,661      -4
Register file        1,283    291   22,833      +6
SRAM wrappers          952    224  (macros)     -204
Replay input         1,068    322   21,805      -11
Hopping generator      622    114   10,332      +7
Sequencer              506    123    9,736      -5
Report                 381     70    6,470      -4
Top level              246      6    2,083      +225
Total               47,487  4,512  n/a          +681
==================  ======  =====  ===========  ==========

The sign-off's limit of 64,000 cells is twice the customer's estimate of
32,000 and a ceiling, not the plan; the size check allows 1.5 times it. The
standard cells of the final layout take 763,988 um², and the utilization is
46.2% (run 19).

10.5 Floorplan and clocking
---------------------------

The floorplan of section 7 stands: the same outline, keep-out, macro places
and pins, so that the abstract equals release 1.0's line for line but for its
antenna values (``make compare-abstract``). The macros stay where they were,
since the bank reads meet with the read registers beside them.

Each macro data output drives one read register. After timing-driven
placement the register is moved to its pin's place, 12 um from the macro's
edge on the side that faces the core, and the legalizer packs the registers
into the nearest free sites. The 224 data nets are kept from repair before
that placement, so no buffer is put between pin and register. The distances,
loads and clock leads measured on the final layout are given in the
following table (``make bank-reads``, run 19, slow corner).

==================  ====  ============  ========  ==========
Macro               Pins  Distance      Load      Clock lead
                          (um)          (fF)      (ns)
==================  ====  ============  ========  ==========
u_accbank_l0_h1       32  13 to 19      6.5       0.519
u_accbank_l0_h6       32  13 to 20      6.7       0.560
u_accbank_l1_h1       32  13 to 26      6.8       0.508
u_accbank_l1_h6       32  13 to 19      6.4       0.562
u_bgbuf_p0_l0         24  15 to 23      9.4       0.573
u_bgbuf_p0_l1         24  15 to 23      8.4       0.600
u_bgbuf_p1_l0         24  21            7.0       0.558
u_bgbuf_p1_l1         24  21 to 22      7.2       0.561
==================  ====  ============  ========  ==========

The macro clock pins are taken from their own branch about 0.5 ns ahead of the
registers, as in section 7.6. The lead is the macro's clock arrival before the
earliest of its read registers. The limits of the check are 100 um, 15 fF and
a lead of at least 0.3 ns.

The grade's clock leaves take seven registers at most, one fewer than the
library's fanout limit, so that each of the 39 spare flops (section 7.7, 468
spare cells in all) finds a leaf with room. The grade's spare table, with each
spare flop's leaf and clock gate, is ``doc/spares-2.0.rst`` (``make
spares-2.0``).

10.6 Drain
----------

The sequencer waits ``UPSTREAM_CYCLES`` + 1 = 8 cycles after a window's last
fifth beat before it reads the lanes' busy flags, because the last slot reaches
the lanes ``UPSTREAM_CYCLES`` cycles after its fifth beat (input register 1,
combiner 1, transform 4, corner turn 1). A slot still upstream of the lanes is
not counted as busy, so a stage added upstream must raise the count, and the
wait follows it. The assertion ``search_after_upstream`` holds that the search
never starts while a slot lies between its fifth beat and the lanes. The lane
latency bench takes the count from the package and fails when the drain bench
measures another at the top level.

The drain bench replays a window of 32 repetitions whose last slot alone
clips, with its last fifth beat 27 cycles after the one before (a gap of 22
cycles). It passes on the grade and fails on a copy with three stages added
between the combiner and the transform and the wait left at 8, where the
assertion fires and, with assertions off, the summary reads ``SAT`` = 0. Waits
of 6, 7 and 9 cycles give the same search start, since the last slot keeps the
lanes busy well past the wait; a wait of 5 fails.

11 Release 2.1: power recovery on the 125 MHz grade
===================================================

11.1 Release
------------

Release 2.1 is release 2.0 with its typical power cut by at least a fifth, from
28.1 mW to at most 22.5 mW on the sign-off workload (eight carriers at eight
repetitions, 8.00 ns, typical corner). The slot, function, register map
(``ID`` 0x4E504432), clocks, modes, port budgets, cycle counts, scan
structure, static drop limit and cells ceiling are those of release 2.0
(section 10), and the read registers stay beside their macros' data pins. It
is a new layout from synthesis on. Its sign-off level is ``npd_125_lp``, with
the clocks, modes, port prefixes and macro instance names of ``npd``. The RTL
change is ``lp/rtl.patch`` on release 2.0, and make builds the release in a
copy of its own (``make lp-TARGET``). At 32 repetitions, where two thirds of
a window's cycles accumulate, release 2.1 must also draw a fifth less than
release 2.0, measured by the same method on both (design review, P1).

11.2 Power budget
-----------------

Release 2.0's power was measured before the RTL was changed (run 23), from
the sign-off's instance table and on windows of the workload. A flop that is
clocked in every cycle draws about 4.4 uW at 125 MHz whether it loads or not,
and about 0.3 uW behind a closed gate. The budget by unit is given in the
following table, in mW, with each gated branch's tree buffers in its unit.
The planned figures count each new gate's measured open share (section 11.3)
against the flops and tree buffers behind it.

======================  =============  =============  ==========================================
Unit                    2.0 (run 23)   2.1 planned    Lever
======================  =============  =============  ==========================================
Replay input            1.56           0.30           Beat register gated on ``replay_ready``
Combiner                3.80           0.60           Partial sums and output gated on their
                                                      loads
Beam transform          0.71           0.71           None, gated already
Corner turn             1.36           1.36           None (design review, P3)
Lane                    1.69           1.40           Gate narrowed to product slots
Timing search           6.84           6.84           None (design review, P3)
Sequencer               0.59           0.50           Window context gated on ``replay_ready``
Hopping generator       0.52           0.52           None
Report                  0.34           0.05           Report word gated on a waiting word
Register file           0.74           0.15           Configuration gated on the write ready
                                                      flop
Beam-group macros       2.70           2.30           Unread group-3 writes dropped
Bank read registers     1.07           0.15           Gated on the cycle after a read
Accumulator macros      0.23           0.23           None
Free tree buffers       5.00           2.60           Branches of the new gates stop with them
Others                  0.95           0.90           Repair buffers, spare flops, clock gates
Total                   28.10          18.6
======================  =============  =============  ==========================================

By class the plan moves 6.4 mW out of the flops (13.39 to about 7.0 mW) and
2.9 mW out of the clock network (7.25 to about 4.4 mW), and leaves the logic
(4.54 mW) and the macros (2.93 mW, about 2.5 mW without the unread writes).
The phases of release 2.0 draw 36.69 mW while a window accumulates and
25.86 mW while it is searched (run 23). Every new gate but the lane's saves
in both phases, since the replay register, the combiner, the read registers
and the control banks were clocked through the search as well.

11.3 Clock gates
----------------

Each gate is the kit's latch-based cell ``sg13g2_slgcp_1`` behind the
``npd_clock_gate`` wrapper, at the root of its bank's branch, so that the
tree buffers behind a closed gate stop too. A bank is the set of flops with
one load condition. The gates of release 2.1 are listed in the following
table with the open share that the workload gives them (``make gate-check``,
590,651 ``clk_core`` cycles). The flops are counted in the final netlist,
spare flops left out.

=============================  ===========================  =====  ==============================  ==============================  ======
Gate                           Bank                         Flops  Load condition                  Enable                          Open
=============================  ===========================  =====  ==============================  ==============================  ======
``u_replay_in.u_beat_gate``    Replay beat register         321    Accepted beat (port             ``replay_ready``                10.5%
                                                                   handshake)
``u_sequencer.u_window_gate``  Window context               33     Accepted start beat             ``replay_ready``                10.5%
``u_combiner.u_partial_gate``  Partial sums                 384    Beat with symbol 0 to 3         ``beat_valid`` and symbol       8.3%
``u_combiner.u_total_gate``    Combined output and context  440    Beat with symbol 4              ``beat_valid`` and symbol       2.1%
``u_bgbuf_*.u_read_gate``      Read register, each bank     24     Cycle after a read              Registered read strobe          4.2 to
                                                                                                                                   8.3%
``u_accbank_*.u_read_gate``    Read register, each bank     32     Cycle after a port-A read       Registered read strobe          4.2 to
                                                                                                                                   8.3%
``u_report.u_word_gate``       Report word                  64     Word taken into the register    Word waiting (``res_valid``,    0.01%
                                                                   (port handshake)                summary not loaded)
``u_regs.u_config_gate``       ``CTRL`` and carrier words   241    Write handshake to them         Write ready flop                0.01%
                                                                                                                                   (clk_cfg)
``g_lane[0].u_lane``           Lane pipeline                295    Product beam or a stage valid   Product slot arriving or in     25.0%
``.u_clock_gate``                                                                                  the lane, or a stage valid
=============================  ===========================  =====  ==============================  ==============================  ======

The gates of the transform, the corner turn and the timing search stay as
they are (design review, P3). The lane's gate was open in 33.3% of the cycles
before it was narrowed.

The flops that load in every cycle or on events of their own stay on the free
clock (design review, P2): ``replay_ready``, the valid and handshake flops of
every port, the toggles and their copies in both domains, the sticky status
bits, ``done_count``, the sequencer's counters, state and slot context, and
the ``reading`` flops of the bank wrappers. Four banks load on a port
handshake, which can neither drive a gate in time nor be registered a cycle
ahead (design review, P4). Their gates are opened by a flop that is always
set when a load can be due (``replay_ready``, the waiting word, the write
ready flop), and the handshake stays the load enable inside the gated bank.
The combiner's and the read registers' enables are their banks' whole load
conditions, so their flops have no enable of their own.

Every new gate is also open while its domain's synchronized reset is
asserted. In silicon the asynchronous reset needs no clock, but a simulation
that starts with the reset already low sees no falling edge, and the flops
behind a closed gate would keep their start values (the register file's
defaults among them). Every gate passes the clock while ``scan_en`` is 1, so
that shift reaches each flop behind it.

The read registers take the macro's output in the cycle after a read alone.
The macros hold their outputs until the next read, also through a write, so
the register holds the same word that it took before. The beam-group words
of the last group of each repetition (group index 3 modulo 4) are no longer
written, since only groups 1 to 3 take products and no product reads them. The
slot context carries the bit ``unread`` for them.

11.4 Enable timing
------------------

A gate latches its enable while its clock is low, and its clock arrives ahead
of its registers by the insertion of the branch below it. Every enable comes
from a flop through at most two gates. The worst enable slack of each gate at
8.00 ns is given in the following table (slow corner, extracted, run 24,
``make lp-path-classes CLASS_STAGE=final``, with ``--gates``). Where the worst
start is the reset synchronizer, the functional enable has more.

=================================  ========  =====================================
Gate                               Slack ns  Worst start
=================================  ========  =====================================
``u_replay_in.u_beat_gate``        +2.971    Core reset synchronizer
``u_sequencer.u_window_gate``      +3.265    Core reset synchronizer
``u_combiner.u_partial_gate``      +3.389    Core reset synchronizer
``u_combiner.u_total_gate``        +3.111    Core reset synchronizer
``u_bgbuf_*.u_read_gate``          +2.776    Core reset synchronizer
``u_accbank_*.u_read_gate``        +3.945    Core reset synchronizer
``u_report.u_word_gate``           +4.079    Core reset synchronizer
``u_regs.u_config_gate``           +13.061   Register-file reset synchronizer
``g_lane[0].u_lane.u_clock_gate``  +5.704    ``gate_enable``
=================================  ========  =====================================

``report_ready`` reaches the report word's flops with +2.719 ns to spare
against its 3.39 ns (release 2.0: +2.646 ns), since it enables the load
inside the gate and not the gate itself. The other port budgets keep their
slack within 0.13 ns of release 2.0's (section 10.2).

11.5 Clock trees
----------------

The placer puts each gate near its bank, and the tree builder gives each gate
a branch of its own: every sink behind a gate is a flop of its bank or a
spare flop. The skew among the 4,233 ``clk_core`` sinks at slow is 0.156 ns
(release 2.0: 0.142 ns), and the insertion 1.785 ns on average, 0.064 ns more
than release 2.0's. Hold at fast is repaired, not waived, and the worst hold
slack is +0.093 ns. Thirty-four of the 39 spare flops hang on a gated leaf,
since most leaves are now behind a gate; the spare table
(``doc/spares-2.1.rst``, ``make spares-2.1``) names each flop's gate.

11.6 Size
---------

The first synthesis of release 2.1 gives 45,689 cells, 1,798 fewer than
release 2.0's 47,487 (section 10.4). The combiner loses 1,895 cells, the
enable multiplexers of its 824 flops, whose gates now hold them. The other
units change by under 300 cells each, the transform and the timing search by
synthesis alone. The count by unit is given in the following table.

==================  ======  =====  ==========
Unit                Cells   Flops  Change
==================  ======  =====  ==========
Beam transform      19,006  1,044  +184
Timing search       12,654    786  -295
Lane                 4,903    297  +128
Combiner             2,681    825  -1,895
Corner turn          1,314    413  +7
Register file        1,287    291  +4
SRAM wrappers          975    232  +23
Replay input         1,082    322  +14
Hopping generator      623    114  +1
Sequencer              512    125  +6
Report                 420     70  +39
Top level              232      6  -14
Total               45,689  4,525  -1,798
==================  ======  =====  ==========

The eight new ``reading`` flops are in the SRAM wrappers, and the ``unread``
bit adds one flop to each slot context register on the way to the lanes.

12 Release 3.0: the compact derivative
======================================

12.1 Release
------------

Release 3.0 is release 2.1 in a compact outline of at most 2,640,000 um²,
about 65% starting utilization instead of 46%. The RTL, function, register
map (``ID`` 0x4E504432), clock gates, clocks, modes, port budgets, cycle
counts, scan structure and power goal are those of release 2.1 (section 11),
and no RTL change was called for by any report. It is a new layout from the
floorplan on, and not a drop-in for the 2.x macros. Its sign-off level is
``npd_125_compact``, with the clocks, modes, port prefixes and macro instance
names of ``npd``. Make builds it in a copy of its own with release 2.1's
patches (``make compact-TARGET``), where the compact settings
(``flow/config_compact.tcl``) follow the grade's.

12.2 Outline
------------

Utilization keeps the definition of section 7.1. The floorplanned netlist of
release 2.1 takes 682,951 um² of standard cells with the scan flops and
921,480 um² of macros, 1,604,431 um² in all, so 65% needs 2,468,355 um² of
core outside the keep-out. The keep-out keeps its 393.12 um side, since the
synthesizer's circuits are the same, and is now 30% of the block height. The
core stands 1.44 um inside the die in x and one row (3.78 um) in y. For a
die of width W and height H the core less the keep-out is

   (W - 2.88) (H - 7.56) - 391.68 x 389.34 um².

At 4,145 sites of 0.48 um and 349 rows of 3.78 um the die is 1,989.60 by
1,326.78 um, 2,639,762 um² (28.1% below 3,673,180 um²), aspect 1.500. Its
core less the keep-out is 2,620,921 - 152,497 = 2,468,424 um², and the
starting utilization is 65.00%. The keep-out contains the square of a
quarter of the height (331.70 um). The aspect may lie between 1.48 and 1.58
only (design review, C1), since a wider or taller outline puts a bank or its
halo into another or into the keep-out. The floorplan check holds the
aspect to that range and the utilization to 65% within a point.

12.3 Macros
-----------

Every macro has all its signal pins on one long edge and a halo of 10 um.
The banks are placed by a plan of their own, as given in the following table
(lower left corners in um, on the routing tracks).

===================  =======  =======  ======  ========  ====================================
Macro                x        y        Orient  Pin edge  Faces
===================  =======  =======  ======  ========  ====================================
``u_accbank_l1_h1``     1.44  1102.92  R0      south     The logic band
``u_accbank_l1_h6``   702.24  1102.92  R0      south     The logic band
``u_accbank_l0_h1``   150.24     3.78  MX      north     The logic band
``u_accbank_l0_h6``   850.56     3.78  MX      north     The logic band
``u_bgbuf_p0_l0``    1566.72     3.78  MX      north     Lower channel
``u_bgbuf_p1_l0``    1566.72   271.32  R0      south     Lower channel
``u_bgbuf_p0_l1``    1566.72   475.02  MX      north     Upper channel
``u_bgbuf_p1_l1``    1566.72   730.38  R0      south     Upper channel
===================  =======  =======  ======  ========  ====================================

The north strip of dual-port accumulator banks is flush with the core's top
and west edges, 15 um apart, and ends 208.75 um short of the keep-out. The
south strip starts at x = 150.24 um, so that the south pins and the register
file keep the southwest corner. The east column holds the single-port
beam-group banks of each lane as a pair that faces a channel opening west to
the band: the lower channel (195.12 to 271.32 um) is 76.20 um high, since
the report port's pins and wires share it, and the upper one (666.36 to
730.38 um) 64.02 um. The pairs stand 12.36 um apart, and the column's top
halo ends 1.94 um below the keep-out. The column stands 4.80 um inside the
core's east edge, so that a strip of 6.24 um with no row runs along the die's
east edge and gives vertical tracks between the channels and to the report
pins (section 12.6). Between the south strip and the column lie 30.67 um.
The floorplan check holds each pin edge to face the band or a channel open at
one end, every halo clear of the other macros and of the keep-out, and the
keep-out's side to the level's 393.12 um.

12.4 Logic band
---------------

The band between the strips' halos is 859.37 um high (233.55 to 1,092.92 um)
and reaches the column's halo at x = 1,556.72 um, with the southwest corner
below it and the pocket of 199 by 230 um between the north strip and the
keep-out. The placer is timing-driven and places the units by their
connections, with no region, as in 2.x. The band keeps the data flow of the
2.x layouts, as given in the following table (central 90% of each unit's
cell centres in the final layout of run 34, ``scripts/unit_map.py``).

===================  ===============  ==============  ==================================
Unit                 x (um)           y (um)          Place
===================  ===============  ==============  ==================================
Replay input         9 to 93          419 to 989      West edge, by the replay pins
Combiner             103 to 320       372 to 1,049    Beside the replay input
Beam transform       319 to 917       357 to 1,038    West of centre
Corner turn          798 to 1,090     338 to 788      East of the transform
Timing search        1,044 to 1,516   304 to 1,000    East of centre, by the banks
Lane                 1,085 to 1,578   750 to 1,200    Northeast and the pocket
Report               1,380 to 1,725   229 to 406      Mouth of the lower channel
Register file        20 to 166        47 to 361       Southwest corner, by the AXI pins
Sequencer            58 to 993        138 to 338      Along the south strip
===================  ===============  ==============  ==================================

The read registers stand 12 um outside each bank's halo, beside their data
pins, in the band or in the channels.

12.5 Pins
---------

The ports keep their edges and their order, and their positions are new
(interface specification, section 10). The pins of each edge are placed
evenly over a window, alternating between two layers, as given in the
following table.

=====  =====  ================================  ==============  ================
Edge   Pins   Window (um)                       Layers          Pitch (um)
=====  =====  ================================  ==============  ================
West   325    338.10 to 987.84, centred on the  Metal3, Metal5  1.68 to 2.10
              band
East   66     204.54 to 261.66, in the lower    Metal3, Metal5  0.84 to 1.26
              channel, 9.4 um clear of each
              bank
South  129    9.60 to 137.76, west of the       Metal2, Metal4  0.96 to 1.44
              south strip's halo
North  none
=====  =====  ================================  ==============  ================

No pin lies in the keep-out or beside it.

12.6 Routing
------------

Routing uses Metal2 to TopMetal1 with the grade's shares held back from
global routing on the lower layers (Metal2 0.55, Metal3 0.45, Metal4 and
Metal5 0.15). Over the east column TopMetal1 is the only vertical layer that
the banks leave free, and between its straps a GCell of 7.2 um holds two of
its tracks, so TopMetal1 keeps all of them. The floorplan was judged at
placement and global route before any detailed routing (runs 30 to 34), as
given in the following table.

====  ==========================================  ===============  ==========  ==========
Run   Arrangement                                 Overflow         Setup slow  Setup slow
                                                                   placed      global
                                                                   (ns)        route (ns)
====  ==========================================  ===============  ==========  ==========
30    Plan of the architecture: column flush      1 (Metal4)       +0.043      +0.664
      with the core, channels of 64 um
31    Lower channel 76.20 um, report pins 9.4 um  4 (TopMetal1 3,  +0.074      +0.658
      clear of the banks                          Metal4 1)
32    TopMetal1 with all its tracks               1 (Metal4)       +0.074      +0.710
33    Column 4.80 um inside the core edge         0                +0.089      +0.636
34    Spare groups in the southwest corner and    0                +0.089      +0.698
      the pocket
====  ==========================================  ===============  ==========  ==========

The last overflow lay in the 1.44 um core margin east of the column, which
nets between the channels and to the report pins used as a vertical passage;
the 6.24 um strip of run 33 holds it. The congestion map is read at the
transform, the corner turn and the channels (``make compact-congestion``).
Against release 2.1 the transform is unchanged (wires without via landings,
mean 0.585 against 0.579 of the supply) and the corner turn is a little more
crowded (0.636 against 0.561), with the densest patch at its northeast corner
among the timing search's cells. The router finished every run with no
violation.

12.7 Power grid
---------------

The grid keeps the 2.x pitch (design review, C3): Metal1 rails, TopMetal1
straps of 4 um every 100 um for each net (VDD from x = 76.44 um, VSS from
26.44 um), 21 for each net, which are the block's supply pins. The four
straps of each net over the east column end at y = 932.02 um, below the
keep-out. Every bank stands R0 or MX now, so all eight get the strip macros'
grid of Metal5 straps of 2 um every 30 um, joined to TopMetal1. The grid
generator adds one short TopMetal1 strap for each net between the south strip
and the column (x = 1,549.80 and 1,556.36 um, up to y = 212 um). The feed
points assumed are those of a top level with TopMetal2 straps every 200 um for
each net, VDD at y = 100 + 200k um and VSS at y = 200k um, where they cross
the block's straps: 133 VDD and 113 VSS points
(``signoff/npd_power_compact.toml``, ``make compact-power-sources``). The
sign-off's limit of 3% is the chip's, and the block keeps at most 0.1% of it
on each rail (``make compact-drop-share``).

12.8 Clock tree
---------------

The clock pins stay at the south edge's west end (9.60 and 10.56 um), and the
tree keeps the 2.x settings: leaves of seven registers at most, each gate at
the root of its bank's branch, delay buffers at the roots of the ``clk_cfg``
tree and the macro branch, and the macro clocks 0.5 ns early at slow. The
smaller die gives a shorter tree: the mean insertion of ``clk_core`` at slow
is 1.658 ns (release 2.1: 1.785 ns) and its skew 0.122 ns (0.156 ns), with
hold repaired at fast to +0.093 ns (run 34). The insertion by branch and
corner is given in the integration notes, section 16.2.

12.9 Budgets
------------

The port budgets of section 10.2 hold from the new pin positions. The report
unit lies by the lower channel's mouth (x = 1,380 to 1,725 um), its pins at
the channel's east end, and the replay register along the west edge by its
pins. The setup slack of
each path class at the slow corner is given in the following table, placed on
ideal clocks and after routing as extracted (``make path-classes``), against
release 2.1 (run 25's layout, read with the same script).

===========  =========  =========  =========  =========
Class        2.1        3.0        2.1        3.0
             placed     placed     final      final
===========  =========  =========  =========  =========
Bank reads   +0.502     +0.502     +0.802     +0.819
Transform    +0.298     +0.089     +0.628     +0.624
Ports        +0.208     +0.284     +0.817     +0.811
Clock gates  +3.458     +3.750     +2.776     +2.723
Others       +0.260     +0.136     +0.761     +0.670
===========  =========  =========  =========  =========

The bank reads keep their registers 13 to 50 um from the data pins, with at
most 10.4 fF on a pin and no logic between, in the channels as in the band
(``make compact-bank-reads``, run 34).

12.10 Spare cells
-----------------

The band's grid of 8 by 5 points holds 39 groups. Groups are added in the
middle of each channel, beside the report register, in the southwest corner
by the register file and the reset synchronizers, and in the pocket by the
keep-out (design review, C2). The 45 groups hold 540 cells, 1.2% of the logic
cells. Every register class lies within 185 um of a group, the register file
farthest. The spare table with each class's distance is ``doc/spares-3.0.rst``
(``make spares-3.0``), and ``make spare-check`` fails on a class beyond
250 um. On run 33's layout, before the last two groups, the register file,
its reset synchronizer and the lane registers in the pocket lay 299 to
370 um from a group.

13 Release 3.1: memory self-test
================================

13.1 Release
------------

Release 3.1 is release 3.0 with a built-in self-test of the eight SRAM
macros, started and read over AXI4-Lite, for the memory test at wafer sort
and at power-up. It is a drop-in for release 3.0: the outline, keep-out,
macro places and orientations, pins, pin positions and layers are the same,
and ``make bist-pin-check`` and ``make bist-compare-abstract`` hold the
final DEF and the abstract to release 3.0's. The detections at the ports are bit for bit those of release 3.0.
The register map gains the self-test registers and ``ID`` reads 0x4E504433
(interface, section 11). The sign-off level is ``npd_125_bist``, with the
limits of ``npd_125_compact``. Make builds it in a copy of its own with
release 2.1's patches and ``bist/rtl.patch`` and ``bist/bench.patch``
(``make bist-TARGET``).

13.2 Controller and collars
---------------------------

The self-test has two parts, listed in the following table.

=====================  ====================  ===========================================  =========================================
Part                   Module                Place                                        Function
=====================  ====================  ===========================================  =========================================
Controller             ``npd_mbist``         Band, beside the sequencer                   Start and refusal handshake with the
                                                                                          register file, two march engines (one
                                                                                          for the single-port and one for the
                                                                                          two-port macros), fail collection and
                                                                                          first-fail record, check mode
Collar, one a macro    ``npd_mbist_collar``  Inside ``npd_sram_sp`` and ``npd_sram_tp``,  Registers the engine's step, drives the
                                             at the macro's pin edge                      macro's BIST pins, compares the read
                                                                                          register with the expected word, returns
                                                                                          a fail bit and the lowest failing bit
=====================  ====================  ===========================================  =========================================

The access path is the macros' own BIST pins, selected by ``BIST_EN`` inside
the macro, so no logic is added on the functional address, data or enable
nets. Each ``BIST_CLK`` pin is tied to the net of its port's clock pin, so the
macro's clock select changes no timing, and ``BIST_BM`` is tied to all ones.
Each engine sends a step to its four collars: the read and write strobes, the
read and write addresses and the two values v, with a select bit for each
collar. The collar registers the step and drives the BIST pins from those
flops. A write word is built in the collar from two bits, the even and the odd
bits of the word, so the step needs few wires.

A read issued at clock edge t appears at the macro's output after t and is
taken by the bank's existing read register at t + 1, whose gate is open while
the test runs. The collar compares that register with the expected word in
the next cycle and registers the fail bit and the lowest failing bit at
t + 2. The data pins keep their single load and no logic between (section
10.5). The controller registers the collars' fail bits at t + 3, with the
step's element, address and background delayed to match, and keeps the
first fail.

13.3 Mode changes
-----------------

A write of ``TEST_CMD.START`` is judged in the register file (interface,
section 11.4). An accepted start flips a toggle that the core's copy turns
into a start, in the way of ``CMD`` (sections 5.1 and 5.2), so a reset of
either side neither repeats nor invents a start. The register file keeps a copy of the core's ``BUSY`` level, taken
while the core is out of reset, and sets ``ABORTED`` when it sees the core's
synchronized reset asserted while that copy or ``START_PENDING`` is 1.

While the test runs the sequencer sees ``ENABLE`` as 0, so ``replay_ready``
stays low and no window starts, and the report port has nothing to send. The
core is idle when the start is taken (``STATUS.BUSY`` 0 and ``ENABLE`` 0 at the
write), so no functional memory enable is high while a macro's ``BIST_EN`` is
high. An RTL assertion checks this at every macro.

``BIST_EN`` of every macro rises after the start is taken and falls after the
last access. It changes only with the functional and the BIST memory enables
low, and an idle cycle separates it from the first and the last BIST access
(design review, B4): the collar raises ``BIST_EN`` at edge s, the engines
issue their first access at edge s + 2 at the earliest, and ``BIST_EN`` falls
two edges after the last access. It is the collar's flop gated with
``scan_mode``, so it is low whenever ``scan_mode`` is high and scan sees the
macros as in release 3.0. A core reset clears it at once.

13.4 BIST_EN timing
-------------------

The kit's Liberty gives ``BIST_EN`` no timing check, though in the kit's model
it selects the macro's clock and every input. Its pins therefore get a
maximum delay in the constraints, from the collar's flop to the pin, of one
clock period less the macro's setup on its address pins and the clock
uncertainty, so that the select has settled before the edge that follows the
idle cycle. The bound and its reason stand in
``constraints/npd_125_func.sdc``.

13.5 Clock gate
---------------

The controller's engines and record and the collars run on ``clk_core``
behind a gate of their own, ``u_mbist.u_clock_gate``, at the root of its
branch. It is open while the test runs, while ``scan_en`` is 1 and while the
core's synchronized reset is asserted, so that a reset reaches every
self-test flop, ``BIST_EN`` among them, from any start state (design review,
B3). The gates of the replay input, the window context, the combiner, the
report word, the register file and the banks' read registers (section 11.3)
are open in their domain's reset too. Those of the transform, the corner
turn, the lanes and the timing search are not, so their flops clear only on
the edge of the synchronized reset. The start toggle's copy and the run flag stay
on the free clock. The read registers' gates are also open while the test
runs.

13.6 Algorithm and time
-----------------------

A background of March C- takes 512 cycles for each of the elements 0 and 5,
and 1,024 (single-port) or 513 (two-port) for each of the four read-write
elements. A single-port macro thus takes 2 x 5,120 = 10,240 cycles and a
two-port macro 2 x 3,076 = 6,152. The four steps take 4 x 10,240 = 40,960
access cycles. The core takes the start 2 cycles after the write of
``TEST_CMD``, raises ``BIST_EN`` one cycle later, issues the first access two
cycles after that, and sets ``DONE`` 40,965 cycles after taking the start, so
the test ends 40,967 cycles after the write (0.33 ms). The bench reads
``DONE`` in the first status read at most 16 cycles later and prints
``FIGURE mbist_cycles`` from the write to that read (40,970 in its power-up
test, ``+test=gaps``). One macro at a time would take 4 x (10,240 + 6,152) =
65,568 cycles.

13.7 Schedule, power and drop
-----------------------------

The first schedule of the plan's review, a single-port and a two-port macro
at once in different strips, was measured on the self-test of the bench's
power-up test (``+test=gaps``), from the start write to the status read that
finds ``DONE`` (40,972 cycles), on the final layout at the typical corner and
8.00 ns (run 43). The figures are given in the following table.

=================================================  ==========  ===========  ===========
Measure                                            Power (mW)  Drop VDD     Drop VSS
=================================================  ==========  ===========  ===========
Phase method (``make bist-phase-power``)           14.06       n/a          n/a
Sign-off (``make bist-selftest-power``)            14.05       0.062%       0.048%
Accesses counted, average over the test            21.0        n/a          n/a
Accesses counted, while both macros run            24.3        n/a          n/a
Bound                                              26.12       0.1%         0.1%
=================================================  ==========  ===========  ===========

Both methods of the first two rows take the macros' access energy from the
kit's Liberty, where it depends on the state of the enables at the clock
edge. The analysis takes the enables' high times as independent, so a macro
that reads or writes in every cycle of its step is counted at about a third
of its accesses (2.85 mW for all eight macros over the test). Counted by
accesses instead, each macro makes 5,120 reads at 36.0 pJ and 5,120 writes
at 42.3 pJ, 401 nJ in all, and the eight make 3,208 nJ in 327.8 us, 9.79 mW.
With that in place of the analysis's 2.85 mW the test draws 21.0 mW on
average, and 24.3 mW in the part of each step in which the two-port macro
runs beside the single-port one (8.15 mW and 4.90 mW in the macros), still
under the bound. The accumulation phase's macros are counted by the same
analysis, so the bound itself is read low in the same way, and the
comparison of the first row is like for like.

A third macro at once would add a single-port macro's 4.9 mW and put the
part with three macros at about 29.2 mW counted by accesses, over the
bound, so two at once is the most that the power bound allows. The drop
stays within its share with room, so it does not bind. One macro at a time
would take 65,568 cycles, within the 70,000 of the target but 60% longer.

13.8 Size and floorplan
-----------------------

The self-test adds 2,617 cells to release 3.0's 45,689 synthesized cells
(first synthesis of release 3.1, ``make bist-synth``), given by unit in the
following table. Each collar compares all 32 bits of its macro, so the beam-
group read registers grow from 24 to 32 bits.

=========================  =======  =====  ==========================================
Unit                       Cells    Flops  Content
=========================  =======  =====  ==========================================
``u_mbist``                724      194    Start receiver, engines, record, check mode
Collar, single-port bank   about    38     Pin registers, comparator, lowest failing
                           225             bit, check bit copy
Collar, two-port bank      about    38
                           225
``u_regs``                 +176     +27    Self-test registers
Top level                  +43
=========================  =======  =====  ==========================================

The outline, keep-out, macros, pins, power grid and spare groups are release
3.0's. The floorplanned utilization rises from 65.00% to 67.28% (cells
739,261 um², macros 921,480 um², core less the keep-out 2,468,424 um²). The
controller is placed by the placer beside the sequencer. Each collar's pin
registers, the cells that drive the macro's BIST pins, are moved beside those
pins one row beyond the read registers (20 um from the macro,
``flow/collars.tcl``), so the beam-group banks' pin registers sit in the east
column's channels. Timing-driven placement buffers some of those nets first
(46 of 142 drivers in release 3.1's layout), and their registers stay where
the placer put them. The comparators stay where the placer puts them, between
the read registers and the controller. Pulled into a band along the pin
edges, the comparators crowded the strips' edges and the channels' mouths on
global routes (run 41).

13.9 Timing and clock
---------------------

The self-test's paths are a class of their own in the path class table
(``make bist-path-classes``), given with the other classes in the following
table, placed on ideal clocks and after routing as extracted, at slow.

===========  ==========  ==========  ==========  ==========
Class        3.0 placed  3.1 placed  3.0 final   3.1 final
===========  ==========  ==========  ==========  ==========
Bank reads   +0.502      +0.502      +0.819      +0.873
Transform    +0.089      +0.055      +0.624      +0.566
Ports        +0.284      +0.061      +0.811      +0.749
Clock gates  +3.750      +2.857      +2.723      +0.713
Self-test    n/a         +1.987      n/a         +1.631
Others       +0.136      +0.170      +0.670      +0.708
===========  ==========  ==========  ==========  ==========

The controller and the collars are registered at both ends of every path
between them. Each collar keeps its own copy of the check bit, since a decode
shared by all collars had crossed the die (-0.82 ns placed, run 41). The
bound on the ``BIST_EN`` pins (6.89 ns) is met with 3.10 ns to spare at
slow. The clock gates' class now ends at the replay beat gate's enable, whose
reset term comes from the core's reset synchronizer across the band. The
bank reads keep their registers 12 to 28 um from the data pins with at most
8.8 fF on a pin and no logic between (``make bist-bank-reads``).

The clock tree keeps release 3.0's settings. The spare flops now stay on
``clk_core`` while the tree is built, as sinks of the tree (section 13.10),
and the self-test's gated branch reaches all eight macros, so the tree is
deeper: the mean insertion of ``clk_core`` at slow is 1.970 ns (release 3.0:
1.658 ns) and its skew among the registers 0.159 ns (0.122 ns), with hold
repaired at fast to +0.098 ns (run 43); the sign-off's own skew figure is
0.203 ns (release 3.0: 0.223 ns). Hung on free leaves after the tree was
built, the spare flops made their leaves up to 0.4 ns late (skew 0.455 ns,
run 40).

13.10 Spare cells
-----------------

The 45 groups keep release 3.0's places and mix. Release 3.0 hung each
spare flop on the nearest leaf after the tree was built, which put 43 of
the 45 behind a clock gate. In release 3.1 the spare flops stay on
``clk_core``'s root net while the tree is built, so the tree builder clusters
them with free-running registers and balances them: every spare flop hangs
on an ungated leaf (``doc/spares-3.1.rst``, ``make bist-spare-check``, which
fails on a spare flop behind a gate). Every register class lies within
238 um of a group, the read registers of the upper channel's bank
``u_bgbuf_p0_l1`` farthest (release 3.0: 185 um, the register file).

13.11 Power grid
----------------

The grid is release 3.0's (section 12.7), with one addition. West of the
east column the VDD rails end 86 um beyond their last strap (x = 1,476.44
um), and a clock leaf buffer at their end put the first layout's static drop
at 0.1215% on VDD, over the block's share (run 42). The short VDD strap
beside the column (x = 1,549.80 um, up to y = 212.31 um) is therefore carried
on to the column's top (y = 932.02 um) as a wire of the net and not as a pin,
with via stacks on the rails that it crosses, except within 20 um of the
lower channel, whose mouth they crowded (``flow/pdn.tcl``, ``rail_feeds``).
The supply pins, and with them the feed points of release 3.0, stay as they
are. The drop on the workload is 0.063% on VDD and 0.049% on VSS (run 43).

14 Release 4.0: single-port banks in a smaller outline
======================================================

14.1 Release
------------

The eight macros of release 3.1 take 921,480 um², 35% of its die, and the
four two-port accumulator banks alone take 602,600 um² while they use 384 of
their 512 words. The beam-group banks use 24 of their 32 bits. Release 4.0 is
release 3.1 with every bank on a single-port macro of the kit that holds two
beams a word, in a new outline of at most 2,240,000 um². The detections at
the ports are bit for bit those of release 3.1, and the clocks, port budgets,
cycle figures, latency bound, scan, clock gates, self-test rules, spare rules
and the power goal of 22.5 mW are release 3.1's. The register map changes only
in the self-test's macro fields, the width of its bit fields and ``ID``, which
reads 0x4E504434 (interface, section 12). The sign-off level is
``npd_125_sp``, with the limits of ``npd_125_bist``, the new die area and a
goal on the self-test's cycles. Make builds it in a copy of its own with
release 3.1's patches and ``sp/rtl.patch`` and ``sp/bench.patch``
(``make sp-TARGET``).

14.2 Memories
-------------

The six macros are listed in the following table. Here k is the beam pair
within the bank's lane (0 to 3), c the candidate and s the subcarrier, and hop
is 0 for distance 1 and 1 for distance 6.

==================  ===================================  =================================  ==============================  ==========
Bank                Macro                                Instances                          Word and address                Words used
==================  ===================================  =================================  ==============================  ==========
Beam-group buffer   ``RM_IHPSG13_1P_256x48_c2_bm_bist``  ``u_bgbuf_p0_l0``,                 beams 2k (23:0) and 2k + 1      192 of 256
                    (596.48 x 118.78 um)                 ``u_bgbuf_p0_l1``,                 (47:24) of one subcarrier,
                                                         ``u_bgbuf_p1_l0``,                 each {Q12, I12}. Address
                                                         ``u_bgbuf_p1_l1``                  s x 4 + k
Accumulators        ``RM_IHPSG13_1P_512x64_c2_bm_bist``  ``u_accbank_l0``,                  beams 2k (31:0) and 2k + 1      384 of 512
                    (784.48 x 191.34 um)                 ``u_accbank_l1``                   (63:32) of one candidate and
                                                                                            hop distance, each {Q16, I16}.
                                                                                            Address hop x 192 + c x 4 + k
==================  ===================================  =================================  ==============================  ==========

The six macros take 583,604 um², 37% less than release 3.1's eight. One
wrapper, ``npd_sram_sp``, serves both macros, picked by its size parameters,
so each macro's path is ``u_NAME.g_macro.u_macro``. It takes separate read and
write requests, drives ``A_REN`` from the read request alone, so that a write
leaves the macro's output as it was, and registers the read data at the macro
pins behind a clock gate, with no logic between. The beam-group wrapper loads
its read register one edge after the read, as in release 3.1. The accumulator
wrapper loads it two edges after the read, since the macro holds its output
until its next read. By the kit's typical Liberty a pair of beams costs 86 pJ in
the beam-group buffer (one 48-bit write and one read) against 157 pJ for two
beams on the 512x32 macros, and 149 pJ in the accumulators against 157 pJ on
the two-port banks.

14.3 Access schedule
--------------------

A single port reads or writes once a cycle, so no bank may be read and written
in one cycle. Each lane still takes one beam a cycle, and the beams of a pair
come in consecutive cycles, the even one first. The corner turn gives each lane
its beam of the previous cycle beside the current one, so the lane writes the
pair to the beam-group buffer in the odd beam's cycle, and reads the previous
group's pair in the even beam's cycle. The read register holds that pair for
both beams' products.

With release 3.1's stages a beam issued in cycle t is read in t + 2, added in
t + 4 and written in t + 5. A pair issued in cycles 2k and 2k + 1 read for its
even beam would therefore be read in 2k + 2 and written in 2k + 6, and the
reads of pairs 2 and 3 would meet the writes of pairs 0 and 1 (design review,
S1). The pair's accumulator read is therefore issued one cycle earlier, in
2k + 1, and the read register loads two edges later, so that it holds the pair
in 2k + 4 for the even beam's add and in 2k + 5 for the odd beam's. The even
beam's sum waits one cycle, and the pair is written in 2k + 6. Accumulator
reads thus fall in odd cycles and writes in even ones, five cycles apart. The
schedule of one lane's banks in a slot at ``LANES`` = 1 is given in the
following table (slot cycles, beams 0 to 7 on ``u_accbank_l0``; beams 8 to 15
take the same pattern eight cycles later on ``u_accbank_l1``).

================================  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==
Slot cycle                        0   1   2   3   4   5   6   7   8   9   10  11  12
================================  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==
Beam issued                       0   1   2   3   4   5   6   7
Beam-group read, previous parity  p0      p1      p2      p3
Beam-group write, own parity          p0      p1      p2      p3
Accumulator read                      p0      p1      p2      p3
Accumulator read register                     p0  p0  p1  p1  p2  p2  p3  p3
Add (even, odd beam)                          a0  b0  a1  b1  a2  b2  a3  b3
Accumulator write                                         p0      p1      p2      p3
================================  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==

Here pk is pair k, ak its even beam and bk its odd beam. At ``LANES`` = 1 each
accumulator bank is busy for half of the slot and idle for the other half, so a
slot that a late beat stretches may start in any cycle. At ``LANES`` = 2 each
lane's accumulator bank is read or written in every cycle of the slot, and its
last write (cycle 12) falls in the next slot's cycle 4. A stretched slot must
then start an even number of cycles after the one before, or its reads meet
the previous slot's writes. The sequencer's pacing rule of section 3.1 keeps
that distance even at two lanes. A late fifth beat that would end an odd
distance is taken one cycle later. At one lane the pacing is release 3.1's.

In the beam-group buffer reads fall in even cycles and writes in odd ones,
each on its own parity. The last slot of a group writes its parity in odd
cycles, and the next slot, the first of the next group, reads that parity in
even cycles, so the group-boundary rule of section 4 holds. Each
accumulator's first write in a carrier stores and does not add, and both beams
of a pair have their first write in the same slot. The wrapper holds an RTL
assertion that no bank sees a read and a write request in one cycle. A planted
fault that moves the pair's write onto a read's cycle fails it in the
workload run (sign-off fault ``sp/faults/acc_write_on_read_cycle.patch``).

14.4 Latency, drain and search
------------------------------

The last beam of a lane is odd, and its sum is written in its own cycle
t + 5 as in release 3.1, so the latency keeps its figure of 27 cycles at
``LANES`` = 1 (bound 32) and 19 at ``LANES`` = 2 (bound 24), and no stage is
added upstream of the lanes, so the drain count stays 7 (``make
sp-lane-latency``).

The timing search reads the A1 and A6 words of a beam pair from the lane's one
bank, the A6 word first and the A1 word two cycles later, and holds both
64-bit words for the 128 bins of the pair's two beams. The first pair's two
reads add three cycles to the search's start, so a window's search takes
49,218 cycles on the workload (release 3.1: 49,215), within the 50,000 of the
target.

14.5 Self-test
--------------

The six macros keep release 3.1's controller, collars and rules (section 13):
March C- over every word with the solid background and the checkerboard, the
macros' own BIST pins, the ``BIST_EN`` timing and mode changes, the gate, the
check mode and the sticky bits. Every macro is now single-port, so each
read-write element reads and then writes an address in two cycles. The
two-port interplay of design review B1 has no macro left to apply to. The
collar takes the address and word widths of its macro (8 and 48 bits, or 9 and
64) and compares the whole read register. The failing-bit fields of the
first-fail record and of the check mode's target are 6 bits wide, so that a
fail in bits 32 to 63 is recorded at its own bit and the check mode can aim at
the odd beam's half of a word (design review, S2). Through a self-test the read
register's gate is open in every cycle, so the accumulator wrapper's later load
in function changes nothing in the test's pipeline.

A beam-group macro takes 2 x 10 x 256 = 5,120 cycles and an accumulator macro
10,240. The controller has an accumulator engine, which tests macros 4 and 5
in turn, and a beam-group engine, which tests macros 0 to 3 in turn. Both
start together and end together after 20,480 access cycles, so one macro of
each type runs at any time. The two accumulator macros cannot run at once
under the power bound of section 13.7 counted by accesses, so 20,480 cycles is
the shortest schedule within it, and the four beam-group macros fill exactly
that time. The core takes the start 2 cycles after the write of
``TEST_CMD`` and sets ``DONE`` 20,485 cycles later, 20,487 cycles (0.16 ms)
after the write. The bench prints ``FIGURE mbist_cycles`` from the write to the
status read that finds ``DONE``.

The schedule was measured on the self-test of the bench's power-up test
(``+test=gaps``), from the start write to the status read that finds ``DONE``
(20,490 cycles), on the final layout at the typical corner and 8.00 ns (run
53). The figures are given in the following table.

================================================  ==========  ===========  ===========
Item                                              Self-test   Bound        Release 3.1
================================================  ==========  ===========  ===========
Sign-off's power analysis (mW)                    18.18       26.12        14.05
Phase method, macros by the analysis (mW)         18.19       26.12        14.06
Phase method, macros counted by accesses (mW)     27.31       31.28        21.8
Static drop, VDD and VSS                          0.069%,     0.1% a rail  0.062%,
                                                  0.052%                   0.048%
================================================  ==========  ===========  ===========

The bound of the third row is release 4.0's own accumulation phase counted
the same way (31.28 mW), and ``make sp-phase-power`` holds the self-test to it.
The two macros at work draw 16.40 mW of the 27.31 mW counted by accesses.
A third macro at once
would put the test near the accumulation phase's bound, and the two
accumulator macros at once above it, so one macro of each type is the most
that the bound allows with margin. The drop stays within its share with room.

14.6 Power counted by accesses
------------------------------

The sign-off's power analysis takes each macro's access energy from the kit's
Liberty by the state of its enables at the clock edge, which it treats as
independent, and counted a macro that accesses in every cycle at about a third
in release 3.1's self-test (section 13.7). The project therefore also counts
each macro's accesses (``make access-power``, ``scripts/access_power.py``).
The sign-off's workload runs again on the RTL over the window that the power
configuration names, with a counter bound to each port of the kit's macro
models (``tests/power``). At each clock edge the counter takes the state that
the model sees through its BIST multiplexer, and it counts each input pin's
toggles. A write edge (MEN and WEN) is priced at the typical Liberty's
clock-pin energy of that state, and a read edge (MEN and REN without WEN) and
an idle edge with REN high likewise. The entries are scalar, so no slew
enters. Data and address toggles take their pins' energies. The block's power
counted by accesses is the sign-off's total with the analysis's macro power
replaced by the counted one, output switching and leakage of the macros kept
as the analysis gives them. ``make access-power`` holds it to the goal of
22.5 mW, and ``make access-power-faults`` shows the check failing on eight
damaged inputs. The phase power counts its windows the same way
(``--by-access``), and holds the self-test to the accumulation phase counted
by accesses.

The figures on the sign-off workload are given in the following table
(typical corner, 8.00 ns, in mW; release 3.1 from its layout of runs 43 and
46 signed off again in run 55, release 4.0 from run 53).

==========================  ===========  ===========
Item                        Release 3.1  Release 4.0
==========================  ===========  ===========
Sign-off's total            18.43        17.03
Macros, by the analysis     2.58         0.59
Macros, counted             5.10         3.86
Total, macros counted       20.96        20.30
Reads and writes            294,912      147,456
(each)
==========================  ===========  ===========

Both releases hold the goal of 22.5 mW counted either way, so releases 2.1 to
3.1, whose macros and access counts are release 3.1's, are not over it. Release
4.0 makes half the accesses of release 3.1 for the same work, since each
access moves two beams, and its macros draw 1.24 mW less counted by accesses.

14.7 Outline
------------

The first netlist's cells take 754,388 um² counted with their scan twins and
the macros 583,604 um², 1,337,992 um² in all, so 65% starting utilization
outside the keep-out needs about 2,058,000 um² of core. The largest die under
the limit of 2,240,000 um² on whole sites and rows is 3,822 sites by 323 rows
with the core margins, 1,834.56 by 1,220.94 um (2,239,888 um², aspect 1.503).
Its core less the 393.12 um keep-out is 1,831.68 x 1,213.38 - 391.68 x
389.34 = 2,070,027 um², so the starting utilization is 64.64% by the measure of section 7.1, within the 64 to 66% of
the target. A smaller die at 65.0% would save 0.6% of area, and the trials of
run 51 left no routing margin to give away. The aspect lies between 1.47 and
1.60, since below 1.47 the north strip's halo reaches the keep-out (design
review, S3). The keep-out keeps its 393.12 um side, now 32% of the height,
which holds the square of a quarter of the height that the requirements ask
for. The logic band (die less macros, halos and keep-out) is about 1.50 mm²
against 3.1's 1.56 mm², and the macros block Metal1 to Metal4 over 26% of
the die against 35%.

14.8 Floorplan
--------------

The macros are placed as in the following table (lower left corners in um,
``flow/config_sp.tcl``).

=================  =========  =========  ======  =========  ===========================================
Macro              x          y          Orient  Pins       Place
=================  =========  =========  ======  =========  ===========================================
``u_accbank_l1``   1.44       1,025.64   R0      south      North strip, flush with the west and north
                                                            edges of the core
``u_bgbuf_p0_l1``  801.12     1,098.30   R0      south      North strip, 15 um east of it; its halo ends
                                                            33.84 um short of the keep-out
``u_accbank_l0``   150.24     3.78       MX      north      South strip, from the pin corner
``u_bgbuf_p0_l0``  949.92     3.78       MX      north      South strip, 15 um east of it
``u_bgbuf_p1_l1``  1,231.68   697.62     R0      south      East column below the keep-out, 1.42 um
                                                            below its halo
``u_bgbuf_p1_l0``  1,231.68   488.46     MX      north      East column, across a 90.38 um channel
=================  =========  =========  ======  =========  ===========================================

Each lane's three banks lie together, lane 1 in the north strip and the
column's upper bank, lane 0 in the south strip and the column's lower bank,
and every pin edge faces the logic. The column stands 4.80 um inside the
core's east edge, so that 6.40 um without rows east of it carries the nets
that pass it. The plan's channel of 64.34 um overflowed at its mouth, since
it carries the read registers, collars and data of two 48-bit banks, and was
widened to 90.38 um (run 51). The report port lies on the east edge between
the south strip and the column (interface, section 12.3). The band keeps the
data flow of release 3.1: the replay register and combiner at the west edge,
the transform west of centre, the corner turn east of it, the register file
and sequencer in the southwest by the AXI pins. The placer put the lane in the
northeast under ``u_bgbuf_p0_l1`` and the timing search in the southeast below
the column, by the report pins. The collars' pin registers and the buffers
that synthesis put before the BIST pins sit at their macros' pin edges, and
the comparators are left to the placer, as in release 3.1.

14.9 Timing and clock
---------------------

The self-test's paths stay a class of their own in the path class table
(``make sp-path-classes``), given with the other classes in the following
table, placed on ideal clocks and after routing as extracted, at slow (release
3.1: runs 43 and 44, read with the same script).

===========  ==========  ==========  ==========  ==========
Class        3.1 placed  4.0 placed  3.1 final   4.0 final
===========  ==========  ==========  ==========  ==========
Bank reads   +0.502      +0.644      +0.873      +1.080
Transform    +0.055      +0.098      +0.566      +0.551
Ports        +0.061      +0.453      +0.749      +0.724
Clock gates  +2.857      +2.904      +0.713      +2.214
Self-test    +1.987      +0.851      +1.631      +0.977
Others       +0.170      +0.065      +0.708      +0.385
===========  ==========  ==========  ==========  ==========

The worst path lies inside the timing search, from the odd half of the held
A6 word through the twiddle products to the metric's sum, which the pair
reads lengthened by a select. The bank reads gain, since the beam-group macro
reads in 5.26 ns at slow against the 512x32 macro's 6.38 ns. The read
registers lie 15 to 39 um from their data pins, with at most 13.1 fF on a pin
and no logic between (``make sp-bank-reads``). The sign-off gives +0.385 ns
setup at slow and +0.094 ns hold at fast (run 53).

The clock tree keeps release 3.1's settings and the spare flops on
``clk_core`` as sinks of the tree. The mean insertion of ``clk_core`` at slow
is 1.921 ns (release 3.1: 1.970 ns) and its skew among the registers 0.149 ns
(0.159 ns); the sign-off's own skew figure, which includes the gates' enable
registers, is 0.248 ns (0.203 ns). ``clk_cfg`` arrives 0.127 ns before
``clk_core`` at slow (0.066 ns), and the macros' clock pins 0.597 ns ahead of
the registers (0.530 ns), which the bank reads take as margin.

14.10 Spare cells
-----------------

The band's grid of 8 by 5 groups ends at the column's halo, which left the
search's registers in the southeast, the read registers of ``u_bgbuf_p0_l0``
and the ends of the column's channel up to 459 um from a group (run 51).
Seven groups beyond the grid (two in the channel, three in the southeast, one
in the pocket below the north strip's east end and one in the southwest
corner) and the group beside the report register make 48 groups of 12 cells,
576 cells or 1.0% of the placed cells, each with one flop on an ungated leaf
of ``clk_core`` (``doc/spares-4.0.rst``, ``make sp-spare-check``). Every
register class lies within 229 um of a group, a lane register by the keep-out
farthest.

14.11 Power grid and drop
-------------------------

The grid is release 3.0's (section 12.7): Metal1 rails, Metal5 straps over the
macros at a 30 um pitch and TopMetal1 straps at a 100 um pitch, here on the
new outline. The drop stays within the block's share without the rail feed
of section 13.11. The feed points are where TopMetal2 straps of the top level every
200 um per net cross the block's TopMetal1 straps (``make sp-power-sources``),
101 for VDD and 106 for VSS. The static drop on the workload is 0.069% on VDD
and 0.046% on VSS, and during the self-test 0.069% and 0.052%, within the
block's share of 0.1% a rail (run 53).

14.12 Access counts
-------------------

The access schedule (sections 14.3 and 14.4) fixes every read and write of
the six macros, so the counts of a workload follow from its windows before it
runs. A window of R repetitions holds 4R groups of 48 slots, and in each slot
every bank lane takes its four beam pairs, so one group touches 48 x 4 = 192
words of a bank. Of the four groups of a repetition, the first writes
beam-group parity 0 and reads nothing, the second writes parity 1 and reads
parity 0, the third writes parity 0 and reads parity 1, and the fourth reads
parity 0 and writes nothing, since the next group has no product. The last
three groups of each repetition add into the accumulators, and each of those
3R groups reads and writes every word of its candidates once. The first
writes of hop distance 1 (group 1) and of hop distance 6 (group 2) store
without a read. The search reads the A1 and A6 words of the four pairs of all
48 candidates in each accumulator bank and writes nothing. Both bank lanes
see the same counts at either value of ``LANES``, and the check below passes
on a build at ``LANES`` = 2 as well (run 61).

The counts of one window are given in the following table, by bank and phase
(the workload's windows have R = 8).

===================  ============  =========================  ======  =====================  ======
Banks                Phase         Reads                      R = 8   Writes                 R = 8
===================  ============  =========================  ======  =====================  ======
``u_bgbuf_p0_l*``    Accumulation  2R x 192 = 384R            3,072   2R x 192 = 384R        3,072
``u_bgbuf_p1_l*``    Accumulation  R x 192 = 192R             1,536   R x 192 = 192R         1,536
``u_accbank_l*``     Accumulation  (3R - 2) x 192             4,224   3R x 192 = 576R        4,608
                                   = 576R - 384
``u_accbank_l*``     Search        2 x 48 x 4 = 384           384     0                      0
``u_bgbuf_*``        Search        0                          0       0                      0
===================  ============  =========================  ======  =====================  ======

A window thus reads and writes each accumulator bank 576R times. The
sign-off's workload replays eight windows of 8 repetitions, which gives
24,576 reads and as many writes on each parity-0 beam-group bank, 12,288 on
each parity-1 bank and 36,864 on each accumulator bank, 147,456 of each in
all (section 14.6). Outside the windows no macro may be accessed. The
workload starts no self-test, so the self-test side of every macro stays at
zero.

``make access-counts`` (``scripts/access_counts.py``, ``make
sp-access-counts`` for this release) holds the workload to these counts. It
runs the sign-off's workload on the RTL with the counters of section 14.6 and
books every edge as reads and writes as the power count does. A harness around
the testbench (``tests/power/npd_access_phase_tb.sv``) numbers the phases,
which the counters keep apart. A window's accumulation opens with its
accepted start beat and closes when ``search_start`` rises. Its search lasts
while ``search_start`` or ``search_busy`` is high, or until the next start
beat, since ``search_busy`` covers the result until the report takes it.
Every other cycle counts as outside the windows. The check takes each
window's carrier and repetitions from the case set, requires the run to open
exactly those windows with their beats and one search each, and requires the
phase counts of each macro to add up to its whole-run counts. Every count
that differs from the table fails it, and so do a missing count or phase, an
unreadable line and a run that does not pass. On the workload all 216 counts
equal the table (run 61). A planted fault in which the search reads each even beam's
A1 word once more fails it with 576 search reads against 384 in each
accumulator bank and window (sign-off fault
``sp/faults/search_extra_read.patch``), and ``make access-counts-faults``
shows it failing on nine damaged copies of the run's log. Hand-made copies of
the four mutants that survive release 4.0's sign-off by adding a bank read
that no later step uses (two accumulator read hits with the lane compare
stuck, a beam-group read hit and the extra search read) each fail the check.
The gate check fails on the two accumulator read hits alone, whose read gates
then open in 11.96% of the cycles against a bar of 7.45% (run 61).

15 Release 4.1: release 4.0 filled
==================================

15.1 Release
------------

The next die's integration fills the chip around its hard macros and not
inside them. The block's abstract obstructs Metal1 to TopMetal1 over the whole
outline less the keep-out, so the chip's filler cannot reach into the block,
and the block must meet the kit's density rules on its own layers and be timed
with its own fill. Release 4.0 carries no fill, and most of its layers lie
below the kit's minima (section 15.2). Release 4.1 is release 4.0 with fill on
Activ, GatPoly, Metal1 to Metal5 and TopMetal1.

Release 4.1 is a drop-in for release 4.0. The RTL, outline, keep-out, macros,
pins, pin positions and abstract are release 4.0's, and so are the netlist,
placement and routing unless a path with fill needs a repair, which the
release history then lists. The timing models, parasitics and GDS are written
again from the filled layout. The sign-off level is ``npd_125_fill``, with the
clocks, modes, port prefixes and macro instance names of ``npd`` and the
limits of ``npd_125_sp`` with the kit's density rules on (``decks.density``).
Make builds it in a copy of release 4.0's sources with ``fill/`` beside them
and ``fill/eco.patch`` (``make fill-TARGET``). The copy takes release 4.0's
stages up to the repair and its final layout from release 4.0's copy, and the
fill stage holds that layout to release 4.0's recorded hashes
(``sp/release-4.0.sha256``) before it starts, so that it fills exactly
release 4.0's layout. Releases 1.0 to 4.0 stay buildable and signed off from
the same tree, each equal to its recorded hashes.

15.2 Density budget
-------------------

The kit's density deck divides each layer's area by the whole outline,
keep-out included, which is 2,239,888 um². The budget is given in the
following table. It lists the kit's global rule, release 4.0's unfilled
density as the sign-off's DRC with the density deck reads it (run 65), the
room for fill, which is the most fill in points of the outline that the rules
of section 15.4 allow, and the density that the fill stage aims at. The room
for metal fill was measured on the layout with its decap cells, and the room
for Activ fill on release 4.0's layout.

===========  ============  ===========  =============  =============
Layer        Global rule   Release 4.0  Room (points)  Aim
===========  ============  ===========  =============  =============
Activ        35 to 55%     32.42%       0.9 to 1.1     all that fits
GatPoly      at least 15%  19.64%       not budgeted   all that fits
Metal1       35 to 60%     28.29%       2.9            all that fits
Metal2       35 to 60%     15.76%       21.1           37%
Metal3       35 to 60%     18.56%       19.1           37%
Metal4       35 to 60%     19.54%       22.7           37%
Metal5       35 to 60%     10.21%       43.4           37%
TopMetal1    25 to 70%     11.23%       32.5           27%
TopMetal2    at least 25%  0%           none           none
===========  ============  ===========  =============  =============

The deck also judges Activ and each metal in windows of 800 by 800 um, 12 on
this outline. In release 4.0, Metal1 lies below the window minimum of 25% in 2
of them and Metal2 to Metal5 in all 12. The northeast window holds the
keep-out as 24% of its area, so the rest of that window must reach about 33%.

Activ cannot reach its minimum by fill alone. Activ fill may go only outside
every cell and macro outline, and there (halos, channels and the core margin)
it adds about 0.9 to 1.1 points, 20,000 to 24,000 um². Activ therefore gains
most from the decap cells that take the place of fill cells in the rows
(section 15.4), which bring it to about 35.7%, so that with the fill outside
the cells it is expected near 36.6 to 36.8%. The decap cells also bring
Metal1 to about 44% with their rails and plates, which leaves room for 2.9
points of Metal1 fill beside the logic and decap cells. Metal2 and Metal3 are
filled close to the most that fits. Metal5 and TopMetal1 take fill over the
macros too, so they have the most room (design review, F1 and F4).

15.3 Where fill goes
--------------------

Fill is placed by layer and by place as given in the following table. A place
marked fill takes tiles wherever they keep the kit's fill spacing to every
drawn shape of the layer.

============================  ======  ================  =================  ==============
Place                         Metal1  Metal2 to Metal4  Metal5, TopMetal1  Activ, GatPoly
============================  ======  ================  =================  ==============
Keep-out, 3.0 um margin       none    none              none               none
Outline, 3.0 um margin        none    none              none               none
Macros                        none    none              fill               none
Halos, channels, core margin  fill    fill              fill               fill
Logic and decap cells         none    fill              fill               none
Fill cells                    fill    fill              fill               none
============================  ======  ================  =================  ==============

TopMetal2 takes no fill anywhere, since it belongs to the top level. The
margin of 3.0 um is the kit's largest fill-to-metal spacing (TopMetal1 and
TopMetal2 fill), so the top level's wires and fill at the block's edge keep
their spacing without knowing the block's shapes. Metal1 to Metal4 take no
fill over a macro, since the macro's abstract obstructs them, while the kit's
macros draw nothing on Metal5 and TopMetal1. Activ and GatPoly fill may not
lie over a cell, since a shape added to the GDS alone may not put a device
layer into a cell.

The metal fill goes into the database as fill (DEF ``FILLS``), so that the
final DEF and the GDS hold the same shapes. Activ and GatPoly have no layer in
the LEF, so their fill goes into the GDS's top cell alone, on the kit's filler
datatype. All fill is floating and touches no net, so LVS and the opens and
shorts trace see release 4.0's nets.

15.4 Fill stage
---------------

The fill stage runs on the routed database after the repair stage and before
the final stage, the GDS and the views (``flow/fill.tcl``, with its settings
in ``flow/config_fill.tcl``). It refuses a database that already holds fill.

Taking the fill cells out of long runs and putting Activ fill tiles in their
gaps adds no Activ. A fill cell (``sg13g2_fill_8``) already holds 5.33 um² of
Activ in its 14.52 um², as tie strips under both rails, and 5.23 um² of
GatPoly. A tile in the gap must keep 1.1 um from the neighbouring row's
contacts at the VSS rail and 1.0 um from the NWell that the next row's cells
carry 0.39 um into the row. That leaves a band about 1.2 um tall, about 32% of
the row, so the tile holds less Activ than the cell that it replaces, and the
well ties go with the cell. The kit's decap cells hold more Activ than its
fill cells, as the following table shows (areas in um², as the kit's cell
layouts draw them).

==================  =====  ======  ======  ============
Cell                Sites  Area    Activ   Activ share
==================  =====  ======  ======  ============
``sg13g2_fill_8``   8      14.52   5.33    36.7%
``sg13g2_decap_8``  7      12.70   6.361   50%
``sg13g2_decap_4``  4      7.26    3.538   49%
``sg13g2_fill_2``   2      3.63    1.069   29%
``sg13g2_fill_1``   1      1.81    0.429   24%
==================  =====  ======  ======  ============

The stage's first step therefore tiles the rows again. A run is a row's
abutting fill cells between two other cells. Each run of 4 sites or more is
taken out and tiled again in its orientation with the cells of the table
other than ``sg13g2_fill_8``, chosen by a table over run length for the most
Activ. The decap cells connect to VDD and VSS alone and are spacer cells like
the fill cells, so the routing and the timing paths stay release 4.0's. On
release 4.0's layout the step replaced 59,032 fill cells in runs by 20,865
``sg13g2_decap_8`` cells, 37,284 ``sg13g2_decap_4`` cells and fill cells of 2
and 1 sites for the rest. Activ rises from 32.42% to about 35.7% before the
fill outside the cells, and Metal1, since the decap cells add their rails and
plates, to about 44% (measured on release 4.0's layout).

The layout with its decap cells is then written to GDS, and
``scripts/fill_shapes.py`` draws the fill from it, layer by layer. The
candidate area of a metal layer is the outline less the margins of section
15.3, less the macros on Metal1 to Metal4, less the logic and decap cells on
Metal1, and less 0.42 um (TopMetal1 3.0 um) around every drawn shape of the
layer. Tiles of 1.0 to 5.0 um a side (TopMetal1 5.0 to 10.0 um), 0.42 um apart
(TopMetal1 3.0 um), are placed in passes of shrinking size. Each tile stands
in a footprint grown by half a spacing, so that tiles keep their spacing to
each other and stay inside the candidate area. The area is cut into windows
of 100 um, since a polygon with many holes fills slowly, and a tile that
reaches out of the candidate area is dropped. The tiles are then thinned
evenly, in order of position, to the layer's aim in the table of section
15.2. Metal1 keeps all the fill that fits, up to its maximum of 60%. The
second step of ``flow/fill.tcl`` puts the metal tiles into the database as
fill, and the final stage reads that database.

Activ and GatPoly fill are drawn in the same run outside every cell and macro
outline and the margins, at the kit's fill widths and spacings to Activ,
GatPoly, contacts, implants and NWell (AFil and GFil rules), GatPoly after
Activ and clear of it. ``scripts/add_fill.py`` adds those shapes to the GDS's
top cell after the GDS merge.

15.5 Repairs after fill
-----------------------

A repair on the filled layout takes out all metal fill first, routes, and then
runs the whole fill stage again on its result, and the density is judged
again. Fill that stayed beside a new wire would meet it at the router's
spacing (0.21 um on Metal2 and Metal3) rather than at the fill rule's 0.42 um,
or short to it (design review, F3). In release 4.1's copy the repair stage
(``fill/eco.patch``) can start from the filled database and destroys every
fill shape before it reads the constraints. Its removal of the filler cells
takes the decap cells out with the fill cells, since both are spacer cells,
and it places plain fill cells again before detailed routing, so the fill
stage tiles the runs again from the start.

15.6 Density and TM2.c
----------------------

Every density rule is judged by the sign-off's DRC with the density deck on,
over the outline with the keep-out empty. Beside the global rules of section
15.2, Activ and each metal must reach 25% in every window of 800 by 800 um,
Activ may reach at most 65% there and the metals at most 75%. ``make
fill-density`` measures the final GDS globally and by window with the deck's
own values.

TopMetal2's global minimum (TM2.c, 25%) cannot hold for a block that draws no
TopMetal2, which the requirements leave to the top level. The sign-off's
density switch runs the kit's chip deck whole and cannot leave one rule out,
so TM2.c is the one density item that the sign-off cannot judge for this
block. It stands in ``signoff/pending`` as a row whose reason starts with
'tool:', and the rule of ``check-fill`` (section 15.9) that TopMetal2 holds
nothing stands in for it. The top level meets TM2.c over the chip. Release 4.1 therefore ends
SIGNOFF OPEN on that row alone and fails the release bars on it, which allow
nothing open, so release 4.0 stays the signed-off release, and the README must
say both (design review, F2). Every other density rule must pass.

15.7 Timing with fill
---------------------

The sign-off extracts its parasitics from the database. Whether that
extraction counts the fill shapes is found by extracting the routed database
with and without its metal fill and comparing the capacitance of the same
nets, in all, by clock and signal nets and by layer. The run record gives the
comparison.

If the extraction counts the fill, the sign-off's timing, power and drop are
those of the filled block, and the views are written from them. If it leaves
the fill out, the README says so, and the effect of the fill is estimated with
a model that overstates floating fill. Every metal fill shape is tied to VSS
in a copy of the final layout that serves extraction and timing alone, never
the GDS or LVS, and that copy is extracted and timed at slow and fast with the
sign-off's uncertainties and derates. Setup and hold must then keep positive
slack with that estimate as well as in the sign-off. A repair ahead of fill
works against the grounded-fill parasitics of each corner rather than the
fill-blind ones, so that it converges. The hand-off Liberty at slow and fast
is then written from the grounded-fill extraction, marked as an estimate, with
the fill-blind pair beside it (design review, F5). A repair makes the netlist
differ from release 4.0's, and the release history lists it.

15.8 Hand-off
-------------

The abstract stays release 4.0's, since its obstruction already covers the
fill, and ``make fill-compare-abstract`` holds it to ``views/4.0/npd.lef``.
The timing models at slow and fast are written from the filled layout, and
``make release-views-4.1`` copies them with the abstract to ``views/4.1``.
The GDS with its fill, the parasitics, the netlist and the constraints are
built as for release 4.0.

The integration notes must give the density of each layer with fill, globally
and in its worst window, the fill-free keep-out and edge margin, and the
timing and power with fill against release 4.0's. They must also state what
the top level must not do, which is to fill inside the outline, and what it
must do, which is to draw TopMetal2 and its fill over the block and meet TM2.c
over the chip. TopMetal2 over the block couples only to the block's
TopMetal1.

15.9 Test
---------

The RTL does not change, so the locked testbench and release 4.0's bench patch
run unchanged, on RTL and at gate level, and the final netlist is proved equal
to the RTL as in release 4.0. The project's own checks of the fill are given
in the following table (``make fill-TARGET``).

======================  ========================================  ============================
Target                  Holds                                     Planted faults
======================  ========================================  ============================
``check-fill``          The final GDS and DEF: keep-out, its      Nine, each aimed at one rule
                        margin, the edge margin and TopMetal2     (``check-fill-faults``)
                        empty, no fill on Metal1 to Metal4 over
                        a macro, no Activ or GatPoly fill over a
                        cell, every fill shape floating, every
                        layer of section 15.3 filled, the DEF's
                        fill equal to the GDS's, and the same
                        cells and macros in both
``check-floorplan``     No DEF fill in the keep-out, outside the  Fill in the keep-out, fill
                        die or on TopMetal2                       on TopMetal2
``pin-check``           Footprint and pins equal to release       As in release 4.0
                        4.0's
``compare-abstract``    Abstract equal to release 4.0's           None
``density``             Density of each layer, globally and by    None, since the sign-off's
                        window                                    DRC judges the rules
======================  ========================================  ============================

The sign-off configuration of ``npd_125_fill`` plants three faults of its own
in the step that adds the GDS's fill, each of which ``check-fill`` must catch:
a Metal2 fill shape in the keep-out, a Metal2 fill shape against a signal
wire's edge, and Metal3 left without fill. Once released, release 4.1 is held
to its recorded final DEF and GDS in the same way as the earlier releases
(``make base-check-4.1``).

16 Release 4.2: the command-pending mend
========================================

16.1 Release
------------

Release 4.2 is release 4.1 with ``STATUS.CMD_PENDING`` and the ``CMD``
hold-off masked by a sent flag (section 5.2), so that neither shows a command
that the core has already taken while the core is in reset or just after it.
The register map, ``ID``, the cycle counts and every report word are release
4.0's. The outline, keep-out, macros, pins and pin positions are release
4.0's, and the abstract equals release 4.0's but for its antenna values. The
sign-off level is ``npd_125_fix``, with release 4.1's limits.

16.2 Register file
------------------

The command's sent flag (section 5.2) is one ``clk_cfg`` flop beside the
command toggle. The masked bit still reads pending from the write until the
core's copy takes the toggle at the next ``clk_core`` edge, so the bit and
the hold-off keep their cycle timing outside a core reset. A core reset that
clears the copy before it has taken a command drops that command, as in
release 4.0. The frame-error and done receivers compare the core's toggles
with copies that the register file's reset clears, and they are already held
while the core is in reset and in the first cycle after that reset, so they
need no flag.

16.3 Layout
-----------

The mended RTL is laid out again by release 4.0's flow and settings, in a
copy of its own (``make fixbase-TARGET``), whose final layout is held to
``fix/base-4.2.sha256``. Release 4.1's fill stage then fills that layout in
release 4.2's copy (``make fix-TARGET``), which starts from the first copy's
stages up to the repair. A metal-only change on release 4.1's layout was not
chosen, because the flag needs a new clock-domain flop on the scan chains and
the fill would have to be drawn again in any case.

16.4 Test
---------

Release 4.2's bench patch adds to the resets run eight cases of one ``CMD``
and a core reset alone at its minimum length, with ``STATUS`` read back to
back from before the reset until 40 cycles after it. Every read must show
``CMD_PENDING`` 0 and ``CORE_RESET`` set from the first read that the reset
can reach. In half of the cases a ``CMD`` write is offered inside the reset
or at its end, and it must be taken at the first edge that the bus protocol
allows (interface, section 4.3) and abort the window that starts after the
reset once. The cases alternate the toggle's state and the reset's phase
against ``clk_cfg``. The sign-off's configuration plants the bare compare
again as a fault, which the resets run must catch.
