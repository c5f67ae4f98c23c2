=====================================
npd NPRACH beamspace detector: ports
=====================================

1 Ports
=======

The top module is ``npd``. Every output is driven from a flop, except
``scan_out``, which is tied to 0 until the chains are stitched. The ports are
listed in the following table.

=================  ====  =====  ============  ====================================================
Port               Dir   Width  Clock         Function
=================  ====  =====  ============  ====================================================
clk_core           in    1                    Core clock, 115 MHz
clk_cfg            in    1                    Register clock, ``clk_core`` / 2, rising edges aligned
rst_core_n         in    1      async         Core reset, active low
rst_cfg_n          in    1      async         Register-file reset, active low
replay_data        in    320    clk_core      One beat, 16 antennas of 10-bit I and Q
replay_sop         in    1      clk_core      First beat of a window
replay_carrier     in    3      clk_core      Carrier of the window, sampled with ``replay_sop``
replay_valid       in    1      clk_core      Beat valid
replay_ready       out   1      clk_core      Beat accepted when high with ``replay_valid``
report_data        out   64     clk_core      Detection or summary word
report_valid       out   1      clk_core      Word valid
report_ready       in    1      clk_core      Word accepted when high with ``report_valid``
s_axi_awaddr       in    12     clk_cfg       Write address (byte address)
s_axi_awvalid      in    1      clk_cfg       Write address valid
s_axi_awready      out   1      clk_cfg       Write address ready
s_axi_wdata        in    32     clk_cfg       Write data
s_axi_wstrb        in    4      clk_cfg       Write byte strobes
s_axi_wvalid       in    1      clk_cfg       Write data valid
s_axi_wready       out   1      clk_cfg       Write data ready
s_axi_bresp        out   2      clk_cfg       Write response, always OKAY
s_axi_bvalid       out   1      clk_cfg       Write response valid
s_axi_bready       in    1      clk_cfg       Write response ready
s_axi_araddr       in    12     clk_cfg       Read address (byte address)
s_axi_arvalid      in    1      clk_cfg       Read address valid
s_axi_arready      out   1      clk_cfg       Read address ready
s_axi_rdata        out   32     clk_cfg       Read data
s_axi_rresp        out   2      clk_cfg       Read response, always OKAY
s_axi_rvalid       out   1      clk_cfg       Read data valid
s_axi_rready       in    1      clk_cfg       Read data ready
scan_en            in    1                    Scan shift enable, clock-gate test enable
scan_mode          in    1                    Scan mode, bypasses the reset synchronizers
scan_in            in    8                    Scan chain inputs
scan_out           out   8                    Scan chain outputs
=================  ====  =====  ============  ====================================================

A transfer on a valid/ready port takes place at a rising clock edge at which
both valid and ready are high. ``replay_ready`` and ``report_valid`` are
registered, so their value in a cycle never depends on the other side's signal
in the same cycle.

2 Replay stream
===============

2.1 Beat layout
---------------

Antenna a (0 to 15) sits at ``replay_data[20a+19:20a]``. Its I sample is
``[20a+9:20a]`` and its Q sample ``[20a+19:20a+10]``, both 10-bit two's complement.

A window of R repetitions is 4R x 48 x 5 beats, in the order group, then
subcarrier, then symbol. ``replay_sop`` is high on its first beat only, and
``replay_carrier`` is sampled on that beat. The core latches ``CELL_ID``,
``REPS_M1`` and ``THRESHOLD`` of that carrier on the same beat, so later register
writes do not affect the window.

2.2 Pacing
----------

The input accepts at most 5 beats per slot (one subcarrier of one group). The
fifth beat of a slot is accepted no earlier than ``SLOT_CYCLES`` cycles (8 at two
lanes, 16 at one) after the fifth beat of the previous slot, of this window or
the one before. Beats 0 to 3 of the next slot can be accepted earlier. With an
always-valid source every slot takes exactly ``SLOT_CYCLES`` cycles. A source may
drop ``replay_valid`` in any cycle, and such a gap only delays the beats behind
it.

``replay_ready`` is low in the following cases:

* while the core is in reset
* while no window is in progress and ``CTRL.ENABLE`` is 0
* from the last beat of a window until the search of that window has started
  and finished, including the wait for the previous summary word to be accepted
* while the pacing rule above holds back the fifth beat of a slot

``replay_ready`` follows ``CTRL.ENABLE`` at the first ``clk_core`` edge after its
write, and after a search it rises at the edge that offers the window's first
report word.

2.3 Framing
-----------

After a core reset or an abort command the input, while ``ENABLE`` is 1,
accepts and drops beats until a beat with ``replay_sop`` high, which starts a
window. Beats dropped this way raise no error.

``STATUS.FRAME_ERR`` is set in the following cases:

* ``replay_sop`` is high on a beat that is not the first of the window in
  progress. The old window is abandoned without words, and the new one starts
  at this beat.
* A beat with ``replay_sop`` low arrives where a window start is expected after
  a completed window. The beat is dropped, and so are the following beats up to
  the next ``replay_sop``. One event per run of dropped beats is raised, and more
  are harmless.

A window longer than programmed therefore shows as the second case, and a
shorter one as the first.

3 Report port
=============

3.1 Words
---------

Each completed window gives its detection words, strongest first, and then
exactly one summary word. An abandoned window gives no words, and the words of
two windows never interleave. Bit 63 gives the word type. The layouts are given
in the following table.

======  ==========================================  ==========================================
Bits    Detection word                              Summary word
======  ==========================================  ==========================================
63      0                                           1
62:60   carrier                                     carrier
59:54   candidate (start subcarrier 0 to 47)        59:57 detection count (0 to 4),
                                                    56 SAT, 55:42 zero
53:50   beam (0 to 15)
49:44   timing bin k (0 to 63)
43:36   zero
35:0    metric M of the peak                        41:0 noise sum
======  ==========================================  ==========================================

Timing bin k means a delay of k/64 of the symbol (k x 4.17 us), modulo one
symbol. At a low signal-to-noise ratio the bin can be off by a multiple of 13,
and a preamble that saturates the beams (above about 100 per antenna on one
beam) can give a wrong bin. The noise mean is the noise sum divided by 768.

``SAT`` is 1 when at least one accumulator add of the window clipped, and 0
otherwise. An add clips when the exact sum of the stored value and the product
lies outside the 16-bit range (-32768 to 32767) in I or in Q, on either hop
distance and for any beam and candidate. The first write of an accumulator
stores the product and never clips, whatever the bank held before. A product
lies between -1024 and 1023, so only an accumulator of hop distance 1 in a
window of 17 or more repetitions can clip. Adds of an abandoned window never
reach the ``SAT`` of a later window, and a summary word that waits at a stalled
port keeps its own ``SAT`` while the next window accumulates. The first summary
word after a core reset carries a defined ``SAT``.

3.2 Handshake
-------------

``report_valid`` stays high with a stable ``report_data`` until the word is
accepted. The sink may hold ``report_ready`` low for any time. The next window
cannot start its search until its predecessor's summary word has been accepted,
and the input stays not ready in the meantime, so no word is lost. With an
always-ready sink the summary word is offered within 50,000 cycles of the last
beat of the window, or of the acceptance of the previous window's summary word
where that is later. While ``report_ready`` stays high, the words of one window
leave on consecutive cycles.

4 Register map
==============

4.1 Registers
-------------

The AXI4-Lite slave uses 32-bit registers at byte addresses, and ``addr[1:0]``
is ignored. The registers are listed in the following table.

=================  ===============  ======  ===========================================================  ====================
Offset             Name             Access  Bits                                                         Reset
=================  ===============  ======  ===========================================================  ====================
0x000              ID               RO      31:0 = 0x4E504432                                            0x4E504432
0x004              CTRL             RW      0 ENABLE                                                     0
0x008              CMD              WO      0 ABORT (a write of 1 issues the command), reads 0           0
0x00C              STATUS           mixed   0 FRAME_ERR (W1C), 1 CORE_RESET (W1C), 2 BUSY (RO),          0
                                            3 CMD_PENDING (RO), 15:8 DONE_COUNT (RO)
0x100 + 8c         CARRIER_CFG[c]   RW      8:0 CELL_ID, 20:16 REPS_M1 (repetitions minus 1)              CELL_ID 0, REPS_M1 7
0x104 + 8c         THRESHOLD[c]     RW      15:0 T, unsigned with 8 fraction bits                         0x0800 (8.0)
=================  ===============  ======  ===========================================================  ====================

The carrier index c runs from 0 to 7. Unlisted bits read 0. Unmapped offsets
read 0 and ignore writes.

4.2 Status fields
-----------------

``FRAME_ERR`` is set by a framing event (section 2.3). ``CORE_RESET`` is set
while the register file sees the core's synchronized reset asserted, so it can
read 1 after a power-up reset if ``rst_core_n`` is released later than
``rst_cfg_n``. Both are cleared by writing 1. ``BUSY`` is sampled from the core
and is 1 while a window or search is in progress or report words are unsent,
and for one ``clk_core`` cycle after the last word is accepted.
``CMD_PENDING`` is 1 from the write of ``CMD`` until the core has taken the
command. ``DONE_COUNT`` counts summary words accepted at the report port,
modulo 256.

The register file sees each core event and level at the first ``clk_cfg`` edge
after the ``clk_core`` edge that makes it, and the core acts on a ``CMD`` write
at the second ``clk_core`` edge after it.

4.3 Bus protocol
----------------

One write and one read can be in flight at once, on independent channels. A
write is performed when both its address and its data have been accepted.
``AWREADY`` and ``WREADY`` rise together for one cycle when ``AWVALID`` and
``WVALID`` are both high and no write response is pending, and ``BVALID``
follows in the next cycle. ``ARREADY`` accepts when no read response is pending,
and ``RVALID`` follows in the next cycle. Write strobes apply per byte. Every
response is OKAY.

A write of ``CMD`` is not accepted (``AWREADY`` and ``WREADY`` stay low) while the
core is in reset or a previous command is pending. It is accepted in the first
cycle in which neither holds.

5 Resets at the ports
=====================

No port accepts a transfer while the logic behind it is in reset. The outcome of
each reset at each port is given in the following table. A reset takes effect
when its synchronizer asserts, 2 cycles of its own clock after the pin falls,
and ends 2 cycles after the pin rises.

================  ====================================================================  =====================================================================
Port              Core reset (``rst_core_n``)                                           Register-file reset (``rst_cfg_n``)
================  ====================================================================  =====================================================================
Replay input      ``replay_ready`` low. The window in progress is lost. After the        No effect on the window in progress. After it, ``replay_ready``
                  reset, beats are dropped until a ``replay_sop`` beat.                  stays low until ``CTRL.ENABLE`` is written to 1.
Report output     ``report_valid`` low. A word on offer and not yet accepted is lost,    No effect. The window in progress is reported with the
                  as are the remaining words of its window.                              configuration latched on its ``replay_sop`` beat.
AXI slave         Unaffected, except that a write to ``CMD`` is held off until the      Every ready and valid output is low. A transfer whose response has
                  core is out of reset. ``STATUS.CORE_RESET`` is set.                   not been accepted is lost. The registers return to their defaults.
================  ====================================================================  =====================================================================

A master may start a transfer in the first cycle after the reset ends, and it is
served normally. A command whose write was performed before the register-file
reset takes effect is carried out by the core. A window-done or framing event raised in the last
core cycle before the core's synchronized reset asserts may be lost, and the
reset itself is then recorded in ``STATUS.CORE_RESET``.

6 Collisions and order
======================

The outcome wherever two requests meet on one register or resource is given in
the following table.

+----------------------------------------------------+--------------------------------------------------------------+
| Case                                               | Outcome                                                      |
+====================================================+==============================================================+
| AXI read and write of one register, same edge      | The read returns the value before the write. A read accepted |
|                                                    | later returns the new value.                                 |
+----------------------------------------------------+--------------------------------------------------------------+
| Core event and W1C of its ``STATUS`` bit, same     | The bit stays set (the event wins).                          |
| edge                                               |                                                              |
+----------------------------------------------------+--------------------------------------------------------------+
| ``DONE_COUNT`` increment and ``STATUS`` read, same | The read returns the count before the increment.             |
| edge                                               |                                                              |
+----------------------------------------------------+--------------------------------------------------------------+
| Configuration write at the carrier's               | The window uses the value before the write. The new value    |
| ``replay_sop`` edge                                | applies from the next window of that carrier.                |
+----------------------------------------------------+--------------------------------------------------------------+
| ``CMD`` write while pending or core in reset       | The write is held off (no ``AWREADY``, ``WREADY``) and       |
|                                                    | performed afterwards. No command is lost or repeated.        |
+----------------------------------------------------+--------------------------------------------------------------+
| Abort from a window's first beat until its search  | The window is abandoned without words, and beats are dropped |
| starts (the drain and the wait for the previous    | until the next ``replay_sop``.                               |
| summary word included)                             |                                                              |
+----------------------------------------------------+--------------------------------------------------------------+
| Abort while a search runs or words wait            | The search finishes and its words are sent normally. Beats   |
|                                                    | are then dropped without an error until the next             |
|                                                    | ``replay_sop``.                                              |
+----------------------------------------------------+--------------------------------------------------------------+
| Abort at the edge that accepts ``replay_sop``      | The order is free, so the new window may be kept or          |
|                                                    | abandoned. A testbench accepts either outcome.               |
+----------------------------------------------------+--------------------------------------------------------------+
| Clip of an abandoned window's add after the next   | The clip counts for no window, so the next window's ``SAT``  |
| start                                              | depends on its own adds alone.                               |
+----------------------------------------------------+--------------------------------------------------------------+
| Clip while a summary word waits at the port        | The waiting word keeps the ``SAT`` of its own window.        |
+----------------------------------------------------+--------------------------------------------------------------+
| Report words of one window                         | Detection words in list order (strongest first, ties to the  |
|                                                    | lower candidate), then the summary word. Windows report in   |
|                                                    | replay order.                                                |
+----------------------------------------------------+--------------------------------------------------------------+
| Search and lanes on accumulator port A             | Never in the same cycle, because the search starts after the |
|                                                    | last write has drained and the input is held not ready while |
|                                                    | it runs.                                                     |
+----------------------------------------------------+--------------------------------------------------------------+
| Beam-group bank read and write                     | Never in the same cycle, because group i writes parity i mod |
|                                                    | 2 and reads the other.                                       |
+----------------------------------------------------+--------------------------------------------------------------+
| Accumulator read and write of one address          | Never while the write is in flight, because a candidate      |
|                                                    | occupies one subcarrier per group.                           |
+----------------------------------------------------+--------------------------------------------------------------+

7 Changes in release 1.1
========================

Release 1.1 is a metal-only revision of release 1.0. Its ports, pin order,
timing budgets and register layout are those of release 1.0, and the two
differences at the ports are listed in the following table.

====================  ============  ============================
Item                  Release 1.0   Release 1.1
====================  ============  ============================
Summary word bit 56   0             ``SAT`` (section 3.1)
``ID`` register       0x4E504431    0x4E504432
====================  ============  ============================

Detection words are unchanged, and their bit 56 is still part of the candidate.
Software tells the two revisions apart by the ``ID`` register.

8 Changes in release 2.0
========================

Release 2.0 is the 125 MHz grade of release 1.1, a new layout with the same
ports, pin order, pin positions, register map and words. Every transfer takes
place in the same cycle as in release 1.1, counted in ``clk_core`` cycles, and
every report word is the same bit for bit. The differences at the ports are
timing only, as listed in the following table.

=======================  =============================  =============================
Item                     Release 1.1                    Release 2.0
=======================  =============================  =============================
``clk_core``             115 MHz, 8.70 ns               125 MHz, 8.00 ns
``clk_cfg``              57.5 MHz, 17.40 ns             62.5 MHz, 16.00 ns
Replay stream delay      3.5 ns outside the block       Unchanged, 3.5 ns
Report port delay        4.35 ns outside the block      Unchanged, 4.35 ns
AXI4-Lite delay          7.8 ns outside the block       Unchanged, 7.8 ns
Time left inside         4.94, 4.09 and 9.34 ns         4.24, 3.39 and 7.94 ns
(replay, report, AXI)
Minimum reset length     4 ``clk_cfg`` cycles           4 ``clk_cfg`` cycles (64 ns)
``ID`` register          0x4E504432                     0x4E504432
=======================  =============================  =============================

The times left inside are the period less the setup uncertainty of 0.26 ns and
the delay outside. The ``ID`` value and the register map are the same, so
software cannot tell the two grades apart by a register. The summary word
still leaves within 50,000 cycles of a window's last beat, now 400 us.

9 Changes in release 2.1
========================

Release 2.1 is release 2.0 with clock gates on the register banks that hold
in most cycles, a new layout in the same slot. Nothing changes at the ports
but timing. Every transfer takes place in the same ``clk_core`` or ``clk_cfg``
cycle as in release 2.0, every report word is the same bit for bit, and the
register map, the reset values and the ``ID`` value (0x4E504432) are the same,
so software cannot tell the two releases apart. The port items are compared in
the following table.

=======================  =============================  =============================
Item                     Release 2.0                    Release 2.1
=======================  =============================  =============================
``clk_core``             125 MHz, 8.00 ns               Unchanged
``clk_cfg``              62.5 MHz, 16.00 ns             Unchanged
Time left inside         4.24, 3.39 and 7.94 ns         Unchanged
(replay, report, AXI)
Minimum reset length     4 ``clk_cfg`` cycles (64 ns)   Unchanged
``ID`` register          0x4E504432                     0x4E504432
=======================  =============================  =============================

The beam-group buffer words of the last symbol group of each repetition are no
longer written, since no product reads them. They were never visible at a port
or in a register. The slack that the layout leaves on each port budget is given
in the plan, section 11.

10 Changes in release 3.0
=========================

Release 3.0 is release 2.1 in a compact outline of 1,989.60 by 1,326.78 um
(2,639,762 um², 28% below the 2.x outline). The ports, their edges and their
order, the register map, the reset values, the ``ID`` value (0x4E504432), the
clocks, the port budgets and every cycle count are those of release 2.1, so
software cannot tell the two releases apart. The pin positions are new, and
the macro is not a drop-in for the 2.x macros. The positions are listed in
the following table, in um from the die's southwest corner along each edge
(``python3 scripts/pin_order.py`` on the final DEF).

=======================  =========  =====  ==============  ==================
Port                     Direction  Edge   Layers          Position (um)
=======================  =========  =====  ==============  ==================
``replay_carrier[2:0]``  input      west   Metal3, Metal5  338.10 to 341.88
``replay_data[319:0]``   input      west   Metal3, Metal5  343.98 to 981.96
``replay_ready``         output     west   Metal5          984.06
``replay_sop``           input      west   Metal3          986.16
``replay_valid``         input      west   Metal5          987.84
``clk_cfg``              input      south  Metal2          9.60
``clk_core``             input      south  Metal4          10.56
``rst_cfg_n``            input      south  Metal2          12.00
``rst_core_n``           input      south  Metal4          12.96
``s_axi_*``              both       south  Metal2, Metal4  13.92 to 119.52
``scan_en``              input      south  Metal2          120.48
``scan_in[7:0]``         input      south  Metal2, Metal4  121.44 to 128.64
``scan_mode``            input      south  Metal4          129.60
``scan_out[7:0]``        output     south  Metal2, Metal4  130.56 to 137.76
``report_data[63:0]``    output     east   Metal3, Metal5  204.54 to 259.56
``report_ready``         input      east   Metal3          260.40
``report_valid``         output     east   Metal5          261.66
=======================  =========  =====  ==============  ==================

The AXI4-Lite ports keep the 2.x order (read address, write address, write
response, read data, write data) at a pitch of 0.96 to 1.44 um. The report
port lies at the mouth of the channel between the lower pair of beam-group
banks, from 204.54 to 261.66 um, not below the keep-out's edge as in 2.x. No
pin lies on the north edge or beside the keep-out. The timing items are
compared in the following table.

=======================  =============================  =============================
Item                     Release 2.1                    Release 3.0
=======================  =============================  =============================
``clk_core``             125 MHz, 8.00 ns               Unchanged
``clk_cfg``              62.5 MHz, 16.00 ns             Unchanged
Time left inside         4.24, 3.39 and 7.94 ns         Unchanged
(replay, report, AXI)
Minimum reset length     4 ``clk_cfg`` cycles (64 ns)   Unchanged
``ID`` register          0x4E504432                     0x4E504432
=======================  =============================  =============================

The clock insertion and the supply feed points of the new die are given in
the integration notes, section 16.

11 Changes in release 3.1
=========================

Release 3.1 is release 3.0 with a built-in self-test of the eight SRAM macros,
started and read over AXI4-Lite. The ports, their positions and their timing
are those of release 3.0, and every report word of a window is the same bit for
bit. The register map gains five registers, and ``ID`` reads 0x4E504433.

11.1 Register map
-----------------

The new and changed registers are listed in the following table. All other
registers, fields and reset values are those of section 4.

=================  ===============  ======  ===========================================================  ==========
Offset             Name             Access  Bits                                                         Reset
=================  ===============  ======  ===========================================================  ==========
0x000              ID               RO      31:0 = 0x4E504433                                            0x4E504433
0x010              TEST_CMD         WO      0 START (a write of 1 requests a self-test), reads 0          0
0x014              TEST_STATUS      mixed   0 BUSY (RO), 1 DONE (RO), 2 PASS (RO), 3 START_PENDING       0
                                            (RO), 4 REFUSED (W1C), 5 ABORTED (W1C), 15:8 FAIL (RO)
0x018              TEST_RECORD      RO      8:0 ADDRESS, 12:10 ELEMENT, 13 BACKGROUND, 20:16 BIT,         0
                                            26:24 MACRO
0x01C              TEST_CHECK       RW      0 ENABLE, 6:4 MACRO, 10:8 ELEMENT, 12 BACKGROUND              0
0x020              TEST_CHECK_AT    RW      8:0 ADDRESS, 20:16 BIT                                        0
=================  ===============  ======  ===========================================================  ==========

``BUSY``, ``DONE``, ``PASS``, ``FAIL`` and ``TEST_RECORD`` are levels of the
core domain, read as they stand. ``START_PENDING``, ``REFUSED``, ``ABORTED``
and the check registers belong to the register file. Write strobes apply per
byte, as for every register.

The macros are numbered as in the following table. ``FAIL`` bit 8 + m and the
record's ``MACRO`` field use these numbers.

======  ===================  ===========  =================
Number  Instance             Type         Ports tested
======  ===================  ===========  =================
0       ``u_bgbuf_p0_l0``    Single-port  A, read and write
1       ``u_bgbuf_p0_l1``    Single-port  A, read and write
2       ``u_bgbuf_p1_l0``    Single-port  A, read and write
3       ``u_bgbuf_p1_l1``    Single-port  A, read and write
4       ``u_accbank_l0_h1``  Two-port     A read, B write
5       ``u_accbank_l0_h6``  Two-port     A read, B write
6       ``u_accbank_l1_h1``  Two-port     A read, B write
7       ``u_accbank_l1_h6``  Two-port     A read, B write
======  ===================  ===========  =================

11.2 Algorithm
--------------

Each macro is tested over all 512 words with March C-, first with the solid
background and then with the checkerboard. The elements are numbered as in
the following table. An element of any order runs up, from address 0 to 511.

=======  =========  ==========  ===========================
Element  Order      Operations  Cycles a background
=======  =========  ==========  ===========================
0        any        w0          512
1        up         r0, w1      1,024 (single-port), 513
2        up         r1, w0      1,024 (single-port), 513
3        down       r0, w1      1,024 (single-port), 513
4        down       r1, w0      1,024 (single-port), 513
5        any        r0          512
=======  =========  ==========  ===========================

The value v of an operation (0 or 1) is written into every bit with the solid
background (``BACKGROUND`` 0). With the checkerboard (``BACKGROUND`` 1), bit i
of the word at address a takes v XOR (i mod 2) XOR (a mod 2), so that w0
writes 0xAAAAAAAA at even addresses and 0x55555555 at odd ones. A read
expects the word that the same rule gives.

A single-port macro reads and then writes each address of a read-write
element in two cycles. A two-port macro reads on port A and writes on port
B, the ports that the function uses. Inside a read-write element, port A
reads address a in the cycle in which port B writes the address read one
cycle earlier (a - 1 going up, a + 1 going down), so that every address is
read before it is written and the two ports work at once as they do in the
function. Port A's writes and port B's reads are unused by the function and
are not tested, nor is the bit mask, which the self-test holds at all ones.

11.3 Schedule and time
----------------------

Single-port macro m and two-port macro 4 + m are tested at the same time,
in four steps from m = 0 to 3. Each step takes 10,240 cycles of ``clk_core``,
the single-port macro's time, and the two-port macro, which takes 6,152
cycles, then stays idle until the step ends. The test takes 40,960 access
cycles, and at most 16 cycles more to enter and leave the test, so
``DONE`` rises at most 40,976 cycles of ``clk_core`` after the core takes the
start, which is 2 to 4 cycles after the write of ``TEST_CMD`` (0.33 ms at
125 MHz). While it runs the block draws the supply current given in the
integration notes.

11.4 Start, refusal and results
-------------------------------

A write of 1 to ``TEST_CMD.START`` is performed at once (it is not held off
as a ``CMD`` write is). It starts a test only when all of the following hold
at the write's clock edge, and otherwise sets ``REFUSED`` and starts nothing:

- ``CTRL.ENABLE`` is 0.
- ``STATUS.BUSY`` is 0, so no window, search or report word is in progress.
- The core is out of reset.
- ``TEST_STATUS.BUSY`` and ``START_PENDING`` are 0, so no test is running or
  about to run. A second start during a test is therefore refused.

``START_PENDING`` is 1 from an accepted write until the core takes the start.
When it takes the start, the core clears ``DONE``, ``PASS``, ``FAIL`` and
``TEST_RECORD`` and sets ``BUSY``. While ``BUSY`` is 1, ``replay_ready`` stays
low and the report port sends nothing. ``CTRL.ENABLE`` may be written to 1
during a test, and the replay input then follows it once ``BUSY`` has fallen.

A read that finds a word other than the one expected is a fail. ``FAIL`` bit
8 + m is set by every fail of macro m. The first fail of the test is recorded
in ``TEST_RECORD``: the macro, the element and address of the read, the
background and the lowest failing bit. Where fails of several macros come in
the same cycle, the lowest macro number is recorded. A later fail changes no
field of the record. At the end ``DONE`` is set and ``PASS`` is 1 if ``FAIL`` is
0. ``BUSY`` falls in the same cycle in which ``DONE`` rises. The results are
stable from then until the next start or core reset, which clears them.
``TEST_RECORD`` reads 0 when ``FAIL`` is 0.

After a test the macros hold test patterns. This changes no report word: each
accumulator's first write in a window stores and does not add, and every
beam-group word is written before it is read.

11.5 Check mode
---------------

``TEST_CHECK.ENABLE`` makes the self-test treat one bit of one read as wrong:
bit ``TEST_CHECK_AT.BIT`` of the word that macro ``MACRO`` reads at address
``TEST_CHECK_AT.ADDRESS`` in element ``ELEMENT`` with background
``BACKGROUND``. The expected value of that bit is inverted, so a fault-free
macro fails there once. The test then ends with ``PASS`` 0, ``FAIL`` holding
bit 8 + ``MACRO`` alone, and ``TEST_RECORD`` holding exactly the chosen macro,
element, address, background and bit. An element without a read (0, 6 or 7)
matches no read, and the test passes. The check registers are taken by the
core when it takes the start, so a write during a test applies to the next
one. A real fault that comes before the chosen read is recorded in its place.

11.6 Resets and order
---------------------

The outcome of each reset and of each meeting of events on the self-test is
given in the following table.

=========================================================  ================================================================
Case                                                       Outcome
=========================================================  ================================================================
Core reset while a test runs or a start is pending         The test stops, every macro returns to the function, and the
                                                           results are cleared. ``ABORTED`` is set when the register file
                                                           sees the core's synchronized reset asserted while ``BUSY`` or
                                                           ``START_PENDING`` was 1.
Register-file reset while a test runs                      The test runs to its end with the check settings it took at the
                                                           start. The registers return to their defaults, ``REFUSED`` and
                                                           ``ABORTED`` among them. The results stay readable.
``TEST_CMD`` write in the first cycle after either reset   Performed normally, and accepted if the conditions of section
                                                           11.4 hold.
``TEST_CMD`` write while the core is in reset              Refused.
Refusal or abort and a W1C of its bit, same edge           The bit stays set (the event wins).
``CMD.ABORT`` during a test                                No effect on the test.
``TEST_STATUS`` or ``TEST_RECORD`` read during a test      Returns the levels as they stand. ``FAIL`` and the record can
                                                           change until ``DONE`` is set.
=========================================================  ================================================================

11.7 Power-up and wafer-sort procedures
---------------------------------------

Software runs the self-test after both resets have ended and before it
writes ``CTRL.ENABLE`` to 1. At power-up the following steps are taken.

1. Write 0 to ``TEST_CHECK``.
2. Write 1 to ``TEST_CMD`` and read ``TEST_STATUS``. ``REFUSED`` 1 means that
   a condition of section 11.4 did not hold.
3. Poll ``TEST_STATUS`` until ``DONE`` is 1, and give up after 0.4 ms.
4. With ``PASS`` 1 the macros are good. Otherwise ``FAIL`` and ``TEST_RECORD``
   name the first fail, and the block must not be enabled.

The check mode proves the comparator, the fail path, the sequence and every
field of the record before a pass is trusted. At wafer sort, and at power-up
where time allows, the following steps come before the plain test.

1. Write ``TEST_CHECK`` with ``ENABLE`` 1, a macro, a read element (1 to 5)
   and a background, and ``TEST_CHECK_AT`` with an address and a bit.
2. Start the test and wait for ``DONE`` as above.
3. Expect ``PASS`` 0, ``FAIL`` with the chosen macro's bit alone, and
   ``TEST_RECORD`` equal to the chosen fields. Anything else is a fault of the
   self-test logic or of a macro.
4. Repeat with other targets (a single-port and a two-port macro, a down
   element, the checkerboard and a high address cover the sequence), then
   write 0 to ``TEST_CHECK`` and run the plain test.

Each test takes 0.33 ms, so a wafer-sort program of two checks and the plain
test takes about 1 ms. The self-test does not test the macros' bit mask,
port A's writes and port B's reads of the two-port macros, or the
logic around the macros, which scan covers.

12 Changes in release 4.0
=========================

Release 4.0 is release 3.1 with every SRAM bank on a single-port macro that
holds two beams a word, in a smaller outline. Every report word of a window is
the same bit for bit, and the clocks, the port budgets, the cycle counts and
the register map are release 3.1's, but for the self-test's macro fields, the
width of its bit fields and ``ID``, which reads 0x4E504434. At two lanes the
fifth beat of a slot is also accepted only an even number of cycles after the
previous fifth beat or, with none since a core reset, an odd number of cycles
after the reset ends, so a late fifth beat can wait one cycle more. The ports
keep their edges and their order at new positions, so the macro is not a
drop-in for release 3.1.

12.1 Register map
-----------------

The changed registers are listed in the following table. All other
registers, fields and reset values are those of sections 4 and 11.1.

=================  ===============  ======  ===========================================================  ==========
Offset             Name             Access  Bits                                                         Reset
=================  ===============  ======  ===========================================================  ==========
0x000              ID               RO      31:0 = 0x4E504434                                            0x4E504434
0x014              TEST_STATUS      mixed   0 BUSY (RO), 1 DONE (RO), 2 PASS (RO), 3 START_PENDING       0
                                            (RO), 4 REFUSED (W1C), 5 ABORTED (W1C), 13:8 FAIL (RO)
0x018              TEST_RECORD      RO      8:0 ADDRESS, 12:10 ELEMENT, 13 BACKGROUND, 21:16 BIT,         0
                                            26:24 MACRO
0x01C              TEST_CHECK       RW      0 ENABLE, 6:4 MACRO, 10:8 ELEMENT, 12 BACKGROUND              0
0x020              TEST_CHECK_AT    RW      8:0 ADDRESS, 21:16 BIT                                        0
=================  ===============  ======  ===========================================================  ==========

``BIT`` is 6 bits wide in both registers, so that a fail in bits 32 to 63 of an
accumulator word, or 24 to 47 of a beam-group word, is recorded at its own bit
and the check mode can aim at the odd beam's half of a word. ``TEST_STATUS``
bits 15:14 read 0. The six macros are numbered as in the following table.
``FAIL`` bit 8 + m and the ``MACRO`` fields use these numbers. A ``MACRO`` of 6
or 7 names no macro.

======  ===================  ===================================  ======  ====
Number  Instance             Macro                                Words   Bits
======  ===================  ===================================  ======  ====
0       ``u_bgbuf_p0_l0``    ``RM_IHPSG13_1P_256x48_c2_bm_bist``   256     48
1       ``u_bgbuf_p0_l1``    ``RM_IHPSG13_1P_256x48_c2_bm_bist``   256     48
2       ``u_bgbuf_p1_l0``    ``RM_IHPSG13_1P_256x48_c2_bm_bist``   256     48
3       ``u_bgbuf_p1_l1``    ``RM_IHPSG13_1P_256x48_c2_bm_bist``   256     48
4       ``u_accbank_l0``     ``RM_IHPSG13_1P_512x64_c2_bm_bist``   512     64
5       ``u_accbank_l1``     ``RM_IHPSG13_1P_512x64_c2_bm_bist``   512     64
======  ===================  ===================================  ======  ====

12.2 Algorithm and schedule
---------------------------

Each macro is tested over every word, 256 or 512, with the elements of section
11.2 and both backgrounds. The checkerboard rule of section 11.2 applies to
every bit of the word, so that bit i of the word at address a takes v XOR
(i mod 2) XOR (a mod 2) over 48 or 64 bits. Every macro is single-port, and a
read-write element reads and then writes each address in two cycles. A
beam-group macro thus takes 2 x 10 x 256 = 5,120 cycles and an accumulator
macro 10,240.

One accumulator macro and one beam-group macro are tested at the same time.
The accumulator macros are tested in the order 4, 5 and the beam-group macros
in the order 0, 1, 2, 3, both sequences starting together, so the test takes
20,480 access cycles. The time from the write of ``TEST_CMD`` to ``DONE`` is
given in the plan, section 14, and the supply current in the integration
notes. A check aimed at an address or a bit that the chosen macro does not
have (an address above 255 or a bit above 47 on a beam-group macro) matches no
read, and the test passes.

Everything else of section 11 holds: the start and its refusals, the results
and the first-fail record, the check mode, the resets and their order, and the
procedures of section 11.7. A test takes 0.16 ms. A wafer-sort program
should aim its checks at a macro of each type, at a down element, in the
checkerboard, at a high address and at a bit above 31.

12.3 Pins
---------

The die is 1,834.56 by 1,220.94 um. The ports keep release 3.0's edges,
layers and order, at the positions listed in the following table, in um from
the die's southwest corner along each edge (``python3 scripts/pin_order.py``
on the final DEF).

=======================  =========  =====  ==============  ==================
Port                     Direction  Edge   Layers          Position (um)
=======================  =========  =====  ==============  ==================
``replay_carrier[2:0]``  input      west   Metal3, Metal5  285.18 to 289.38
``replay_data[319:0]``   input      west   Metal3, Metal5  291.06 to 929.04
``replay_ready``         output     west   Metal5          931.14
``replay_sop``           input      west   Metal3          933.24
``replay_valid``         input      west   Metal5          935.34
``clk_cfg``              input      south  Metal2          9.60
``clk_core``             input      south  Metal4          10.56
``rst_cfg_n``            input      south  Metal2          12.00
``rst_core_n``           input      south  Metal4          12.96
``s_axi_*``              both       south  Metal2, Metal4  13.92 to 119.52
``scan_en``              input      south  Metal2          120.48
``scan_in[7:0]``         input      south  Metal2, Metal4  121.44 to 128.64
``scan_mode``            input      south  Metal4          129.60
``scan_out[7:0]``        output     south  Metal2, Metal4  130.56 to 137.76
``report_data[63:0]``    output     east   Metal3, Metal5  219.66 to 345.66
``report_ready``         input      east   Metal3          347.76
``report_valid``         output     east   Metal5          349.86
=======================  =========  =====  ==============  ==================

The south pins are release 3.0's. The replay port moves 53 um south with the
lower die, and the report port lies on the east edge between the south strip
and the column of beam-group banks, 478 um below the keep-out. No pin lies on
the north edge or beside the keep-out. The clock insertion, the abstract and
the supply feed points are given in the integration notes, section 18.

13 Changes in release 4.2
=========================

Release 4.2 is release 4.1, the filled release 4.0, whose register file
holds ``STATUS.CMD_PENDING`` and the ``CMD`` hold-off to sections 4.2 and 4.3
through a core reset: the bit reads 0 once the core has taken the command,
and a ``CMD`` write is held off only while the core is in reset or a command
is pending. The ports, pin positions, register map, ``ID`` (0x4E504434) and
cycle counts are release 4.0's, so software cannot tell release 4.2 from
release 4.0 by a register.
