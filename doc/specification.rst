Aisne-DMC specification
=======================

Aisne-DMC is the single DRAM channel of a mixed-criticality automotive SoC.
Five clients reach it over valid/ready ports. A credit accumulator per client
and a static-priority arbiter give each client a programmed share of the DDR2
data bus and a latency bound, and a pattern sequencer drives a x16 DDR2 PHY
over DFI at a 1:2 frequency ratio. The block is built flat as ``aisne_dmc`` on
IHP SG13G2, with a 140 MHz core clock, 15 two-port SRAM macros and full scan
on four staggered shift clocks.

Every request moves one atom of 128 bytes, 16 beats of 64 bits, which covers
one burst of eight in each of the eight banks at the same row and column. The
ports, registers and test protocol as a client, software or the tester sees
them are specified in the Aisne-DMC interface. This document gives the
design behind them and the figures that verification checks.

Clients
-------

.. list-table::
   :header-rows: 1
   :widths: 8 22 10 10 25 25

   * - index
     - client
     - prefix
     - requests
     - write buffer
     - read buffer
   * - 0
     - safety processor
     - ``saf_``
     - R, W
     - one atom in flip-flops
     - one atom in flip-flops
   * - 1
     - display
     - ``disp_``
     - R
     - none
     - 2 x 256x32 (16 atoms)
   * - 2
     - camera capture
     - ``cam_``
     - W
     - 2 x 256x32 and 256x16 (16 atoms)
     - none
   * - 3
     - ADAS accelerator
     - ``adas_``
     - R, W
     - 2 x 256x32 and 256x16
     - 2 x 256x32
   * - 4
     - CPUs
     - ``cpu_``
     - R, W
     - 2 x 256x32 and 256x16
     - 2 x 256x32

The index is also the priority, and the lowest index wins. The 256x16 macro
of a write buffer holds the eight byte masks of each beat. Each request queue
holds ``QUEUE_DEPTH`` entries in flip-flops (parameter of ``aisne_dmc``,
default 8, legal 4 to 12).

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 22 20 40 10 8

   * - module
     - instances
     - function
     - region
     - group
   * - ``dmc_port``
     - ``u_port_cpu``
     - request queue, handshakes, write intake, read delivery, head
       registers
     - west
     - 0
   * - ``dmc_port``
     - ``u_port_saf``, ``u_port_adas``, ``u_port_cam``
     - as above
     - west
     - 1
   * - ``dmc_port``
     - ``u_port_disp``
     - as above
     - west
     - 3
   * - ``dmc_write_buffer``
     - ``u_wbuf_cpu``, ``u_wbuf_adas``
     - write macros, fetch, capture registers, BIST compare
     - field
     - 0
   * - ``dmc_read_buffer``
     - ``u_rbuf_cpu``, ``u_rbuf_adas``
     - read macros, reservation, delivery, capture registers, BIST compare
     - field
     - 0
   * - ``dmc_write_buffer``, ``dmc_read_buffer``
     - ``u_wbuf_cam``, ``u_rbuf_disp``
     - as above
     - field
     - 3
   * - ``dmc_flop_buffer``
     - ``u_flop_buffer``
     - the safety processor's write atom and read atom
     - east
     - 2
   * - ``dmc_arbiter``
     - ``u_arbiter``
     - credits, eligibility, pick
     - east
     - 2
   * - ``dmc_sequencer``
     - ``u_sequencer``
     - patterns, chaining, turnarounds, refresh timer, initialization,
       DFI commands and enables, fetch strobes, read tags
     - east
     - 3
   * - ``dmc_write_select``
     - ``u_write_select``
     - band mouth registers, 72-bit select, ``dfi_wrdata`` registers
     - east
     - 3
   * - ``dmc_read_fanout``
     - ``u_read_fanout``
     - ``dfi_rddata`` registers, tag FIFO, band mouth registers
     - east
     - 3
   * - ``dmc_regs``
     - ``u_regs``
     - APB register bank, commit and status crossings
     - north
     - 0 (APB side on ``clk_apb``)
   * - ``dmc_bist``
     - ``u_bist``
     - March C- controller and broadcast
     - north
     - 1

The wrappers are ``dmc_sram_256x32``, ``dmc_sram_256x16``, ``dmc_clock_gate``
(sg13g2_slgcp_1), ``dmc_clock_mux`` (sg13g2_mux2_1), ``dmc_sync`` (two
flip-flops) and ``dmc_reset_sync``. A macro's CLK and BIST_CLK pins take the
clock of the buffer that holds it. Each module takes its clocks as ports.

Pipeline
--------

An edge is a rising edge of ``clk``, and cycle ``t`` is the cycle that
follows edge ``t``, in which the values registered at edge ``t`` are seen.
``S`` is the cycle in which ``dfi_*_p0`` carries the ACT to bank 0 of a
pattern, ``F`` = S + 16 is the end of its 16-cycle slot, and ``P`` is the edge
at which the arbiter registers the pick.

Request path
~~~~~~~~~~~~

.. list-table:: Idle read, handshake at edge n
   :header-rows: 1
   :widths: 12 60 28

   * - edge
     - event
     - unit
   * - n
     - handshake, entry written into the queue
     - ``dmc_port``
   * - n+1
     - ``head_valid``, ``head_write`` and ``head_addr`` registered
     - ``dmc_port``
   * - n+2
     - head mirror registered
     - ``dmc_arbiter``
   * - n+3
     - pick and credit update registered (P)
     - ``dmc_arbiter``
   * - n+4
     - first pattern step decoded
     - ``dmc_sequencer``
   * - n+5
     - ACT on the DFI output registers (S)
     - ``dmc_sequencer``

The idle read latency is therefore 5 cycles against the requirement of 6. A
port is idle here when the DRAM is initialized, the client holds one atom of
credit, no other request is pending, no refresh is due and no pattern has run
for 16 cycles. For a write, ``n`` is the later of the request handshake and
the handshake of the atom's last beat, and the WRITE starts at n+6 because of
its longer pick lead.

``head_valid`` includes the buffer condition (write: the whole atom is in the
write buffer and well formed; read: a whole atom of read buffer is free) and
the open port. Once 1 it stays 1 until the grant, except at a reset or when
the port closes. The grant is a registered one-cycle pulse at P. The port pops
the head, and claims its write atom or reserves its read atom, at P+1, when
its head outputs change, and the mirror follows at P+2. The next pick comes
at S+13 at the earliest, which is P+15 or later, so no pick ever sees a stale
head. The arbiter never picks in the cycle right after its own grant, and it
asserts that no client is granted twice within 3 cycles. The sequencer holds
its pick request while it wants a pick, and the pick outputs stay stable until
the next grant. Because the mirror lags the port by one cycle, a port that
closes can still be granted up to two cycles later, and it accepts that grant.

Write data path
~~~~~~~~~~~~~~~

For a WRITE at S the sequencer registers ``fetch[c]`` and ``fetch_beat`` for
beat k at edge E0 = S-2+k, one beat per cycle.

.. list-table:: Write beat k
   :header-rows: 1
   :widths: 14 58 28

   * - edge
     - stage
     - unit
   * - E0
     - fetch strobe and beat number
     - ``dmc_sequencer``
   * - E0+1
     - port B address at the macro pins
     - write buffer
   * - E0+2
     - macro read
     - macro
   * - E0+3
     - capture register at DOUT (``wbuf_data``, 72 bits)
     - write buffer, flop buffer
   * - E0+4
     - band mouth register
     - ``dmc_write_select``
   * - E0+5
     - select register
     - ``dmc_write_select``
   * - E0+6 = S+4+k
     - ``dfi_wrdata``, ``dfi_wrdata_mask``, ``dfi_wrdata_en_pN``
     - ``dmc_write_select``, ``dmc_sequencer``

The macro's clock-to-output of 5.3 ns at the slow corner (estimate, from the
macro's Liberty model) takes most of a cycle, so the capture register at
DOUT shares its cycle with nothing else. The flop buffer presents the safety
beat at E0+3 too, so ``dmc_write_select`` treats every source alike. Beat 15's
fetch frees the atom's slot.

Each band mouth register loads only at the edge E0+4 of a beat of its own
band, and the select and ``dfi_wrdata`` registers load during a write and at
one edge after it, which returns them to 0 (section Datapath gating).

The first fetch needs the claim, which is registered at P+1, so S-2 >= P+1
and a WRITE starts at S = P+3 at the earliest. A READ needs only the decode
cycle and starts at S = P+2. The sequencer requests the next pick so that
P = F-3 when patterns chain. A WRITE picked then starts exactly at F, and the
data bus of chained WRITEs has no idle cycle.

Read data path
~~~~~~~~~~~~~~

.. list-table:: Read beat k of a READ at S
   :header-rows: 1
   :widths: 14 58 28

   * - edge or cycle
     - stage
     - unit
   * - cycle S+4+k
     - ``dfi_rddata_en_pN`` = 1
     - ``dmc_sequencer``
   * - cycle S+8+k
     - ``dfi_rddata_valid`` with the beat (testbench PHY)
     - PHY
   * - S+9+k
     - input register
     - ``dmc_read_fanout``
   * - S+10+k
     - band mouth register (``fill[c]``, ``fill_data``)
     - ``dmc_read_fanout``
   * - S+11+k
     - written into the reserved atom (safety: beats 7 to 15 alone, and
       every beat into the port's first register, section Safety processor)
     - read buffer, flop buffer

The fanout gives each valid beat to the client at the head of its tag FIFO,
16 beats to a tag, and drops a beat that finds the FIFO empty, as after a core
reset. The sequencer pushes one tag for every READ pick, in pick order, in
cycle S-1 of the READ. The FIFO holds four tags, and the arbiter picks no
READ while four are outstanding (section Credits and picks). The
RTL takes data whenever ``dfi_rddata_valid`` is 1 and depends on no fixed
return latency. A macro client's beat is then read through port B, captured
at DOUT and registered in the port's output register. The safety beat crosses
the field through two registers to the port, as in `Safety processor`_.

The input register loads only with ``dfi_rddata_valid``, and each band mouth
only at an edge that gives its client a beat. In a read or write buffer the
port A data and address registers load only with a write, and the capture
registers at DOUT only at the edge after a read of their port (section
Datapath gating).

Patterns
--------

Device and timing
~~~~~~~~~~~~~~~~~

The device is a 1 Gb x16 DDR2 SDRAM (8 banks, 2 KB page) with DDR2-667 timing,
run at 280 MHz (tCK 3.571 ns) with CL 5, AL 0, WL 4, BL 8 and sequential
bursts. Each core cycle is two DRAM clocks, phase p0 the first and p1 the
second. The minimums below are those of JEDEC Standard JESD79-2, DDR2 SDRAM
Specification, in its AC timing parameter tables for DDR2-667, its mode
register definitions and its ODT timing. Every value is rounded up to whole
clocks at tCK 3.571 ns.

.. list-table::
   :header-rows: 1
   :widths: 14 22 14 50

   * - parameter
     - DDR2-667 minimum
     - used
     - where the patterns meet it
   * - CL
     - 5 (tCK 3 to 8 ns)
     - 5
     - read data 5 clocks after RDA
   * - WL
     - RL - 1
     - 4
     - write data 4 clocks after WRA
   * - tRCD
     - 15 ns
     - 5
     - RDA 5 clocks and WRA 6 clocks after the bank's ACT
   * - tRP
     - 15 ns
     - 5
     - bank idle 5 clocks after its auto-precharge begins
   * - tRPA
     - tRP + 1 tCK
     - 6
     - initialization only (PREA), the RTL waits 8
   * - tRAS
     - 45 ns
     - 13
     - read auto-precharge held to ACT + 13 (tRAS lockout), write
       auto-precharge at ACT + 19
   * - tRC
     - 60 ns
     - 17
     - the same bank is activated again 32 clocks later at the earliest
   * - tRRD
     - 10 ns (2 KB page)
     - 3
     - ACTs 4 clocks apart
   * - tFAW
     - 50 ns (2 KB page)
     - 14
     - five ACTs span 16 clocks
   * - tWR
     - 15 ns
     - 5
     - MRS write recovery 5, write auto-precharge at WRA + 13
   * - tWTR
     - 7.5 ns
     - 3
     - sets W2R
   * - tRTP
     - 7.5 ns
     - 3
     - read auto-precharge no earlier than RDA + 5
   * - tRFC
     - 127.5 ns (1 Gb)
     - 36
     - next ACT 36 clocks after REF
   * - tREFI
     - 7.8 us (0 to 85 C)
     - 2184
     - refresh interval 1092 core cycles
   * - tMRD
     - 2 tCK
     - 2
     - initialization, the RTL waits 8
   * - tAOND, tAOFD
     - 2 tCK, 2.5 tCK
     - 2, 2.5
     - sets R2W

The PHY's DFI parameters are fixed for this block and modelled in the
testbench. DRAM clocks count from the phase that carries the command.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - parameter
     - value
     - consequence
   * - tphy_wrlat
     - 2 (WL - 2)
     - WRA in cycle S+3 p0 puts ``dfi_wrdata_en`` in S+4 p0
   * - tphy_wrdata
     - 0
     - data in the phase of its enable
   * - trddata_en
     - 3 (CL - 2)
     - RDA in cycle S+2 p1 puts ``dfi_rddata_en`` in S+4 p0
   * - tphy_rdlat
     - 8 (testbench PHY)
     - ``dfi_rddata_valid`` 4 cycles after ``dfi_rddata_en``

``tphy_wrlat`` and the write data path fix the pick lead: beat 0 must be on
``dfi_wrdata`` in S+4, it leaves the sequencer as a fetch at S-2, and the
fetch needs the claim of P+1.

READ and WRITE
~~~~~~~~~~~~~~

Both patterns take 16 cycles. Bank b is activated in cycle S+2b, p0. A READ
issues RDA to bank b in cycle S+2b+2, p1, and a WRITE issues WRA to bank b in
cycle S+2b+3, p0. Beat k of the atom is on the DFI data bus in cycle S+4+k and
belongs to bank k/2. The ACT carries the row (``P_req_addr[19:7]``), RDA and
WRA carry the column {``P_req_addr[6:0]``, 3'b000} with A10 = 1.

.. table:: READ and WRITE, cycle by cycle

   ======  ========  ========  ========  ==========  =====
   cycle   READ p0   READ p1   WRITE p0  data        ODT
   ======  ========  ========  ========  ==========  =====
   S       ACT b0              ACT b0
   S+1
   S+2     ACT b1    RDA b0    ACT b1                WRITE
   S+3                         WRA b0                WRITE
   S+4     ACT b2    RDA b1    ACT b2    beat 0      WRITE
   S+5                         WRA b1    beat 1      WRITE
   S+6     ACT b3    RDA b2    ACT b3    beat 2      WRITE
   S+7                         WRA b2    beat 3      WRITE
   S+8     ACT b4    RDA b3    ACT b4    beat 4      WRITE
   S+9                         WRA b3    beat 5      WRITE
   S+10    ACT b5    RDA b4    ACT b5    beat 6      WRITE
   S+11                        WRA b4    beat 7      WRITE
   S+12    ACT b6    RDA b5    ACT b6    beat 8      WRITE
   S+13                        WRA b5    beat 9      WRITE
   S+14    ACT b7    RDA b6    ACT b7    beat 10     WRITE
   S+15                        WRA b6    beat 11     WRITE
   S+16              RDA b7              beat 12     WRITE
   S+17                        WRA b7    beat 13     WRITE
   S+18                                  beat 14     WRITE
   S+19                                  beat 15     WRITE
   S+20                                              WRITE
   S+21                                              WRITE
   ======  ========  ========  ========  ==========  =====

``dfi_rddata_en_pN`` (READ) or ``dfi_wrdata_en_pN`` (WRITE) is 1 in both
phases of each cycle with a beat. ``dfi_odt_pN`` is 1 in both phases of
cycles S+2 to S+21 of a WRITE, continuously across chained WRITEs, and 0
otherwise. ``cs_n`` is 0 only with a command, and a phase without one
deselects.

In DRAM clocks from the ACT to bank b, RDA follows at 5 (tRCD) and its
auto-precharge would begin at RDA + AL + BL/2 + max(tRTP, 2) - 2 = ACT + 10,
which the device holds to ACT + 13 for tRAS. The bank is idle at ACT + 18.
WRA follows at 6, its data occupies ACT + 10 to ACT + 13, and its
auto-precharge begins at WRA + WL + BL/2 + WR = ACT + 19, past tRAS. The bank
is idle at ACT + 24. The next pattern activates bank b again at ACT + 32 at
the earliest, which meets tRP and tRC. ACTs are 4 clocks apart, so tRRD and
tFAW hold across chained patterns too.

Chaining and turnarounds
~~~~~~~~~~~~~~~~~~~~~~~~

A pattern of the same direction may start at S+16, so chained patterns keep
the data bus busy in every cycle. A turnaround is inserted only where the gap
since the previous pattern is shorter than the rule below, and an idle bus
needs none.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - sequence
     - next S at least
     - rule that sets it
   * - READ, READ
     - S+16
     - slot
   * - WRITE, WRITE
     - S+16, or S+18 and later
     - slot, and never S+17, where the new first ACT would meet the old last
       WRA in p0
   * - READ, WRITE
     - S+18 (R2W 2)
     - ODT turn-on after the last read burst
   * - WRITE, READ
     - S+20 (W2R 4)
     - tWTR

R2W. The last RDA (bank 7) is in DRAM clock 33 from the READ's first ACT, so
its data occupies clocks 38 to 41. JESD79-2 asks for BL/2 + 2 = 6 clocks from
a read to a write command, which a WRITE at S+17 would meet (its first WRA in
clock 40). Its ODT, however, rises in cycle S+19, clock 38, and termination
turns on tAOND = 2 clocks later, in clock 40, while bank 7 still drives the
bus. A WRITE at S+18 raises ODT in clock 40 and the termination turns on in
clock 42, after the burst. R2W is therefore 2 cycles.

W2R. The last WRA is in clock 34, and its data ends at clock 34 + WL + BL/2 =
42. A read command may follow tWTR = 3 clocks later, in clock 45. The next
READ's first RDA is in clock 2 x (S' - S) + 5, so S' >= S+20 and W2R is 4
cycles. The WRITE's ODT falls after cycle S+21 and the termination is off by
clock 46.5, before the READ's data in clock 50.

REFRESH
~~~~~~~

A refresh occupies 28 cycles from its start F, which is the end of the
previous pattern's slot or a later cycle, as below. REF (bank 0, address 0)
is in cycle F+10, p0, and the next pattern starts at F+28 at the earliest.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - cycle
     - event
   * - F
     - refresh slot begins, no command
   * - F+10, p0
     - REF
   * - F+28
     - earliest S of the next pattern, of either direction
   * - F+25
     - earliest pick for it (P = F+28-3)

The slot is set by the worst case, a WRITE before it. Its bank 7 write
auto-precharge begins in clock 47 from the WRITE's first ACT (WRA in clock 34
+ WL + BL/2 + WR) and the bank is idle in clock 52, which is cycle S+26 = F+10,
p0. The next ACT needs tRFC = 36 clocks after REF, clock 88, which is cycle
S+44 = F+28. After a READ the banks are idle by clock 46, so the same slot is
safe. A refresh absorbs any turnaround, since 28 cycles exceed both.

A refresh falls due at edges D = d + ``REFRESH`` - 1 + k x ``REFRESH``,
where d is the edge at which ``INIT_DONE`` rises (``REFRESH`` default 1092,
tREFI, and 0 acts as 1). The register bank stores a written ``REFRESH``
above 1092 as 1092, so the interval never exceeds tREFI. A new ``REFRESH``
takes effect at the next due edge.
The sequencer stops requesting picks two edges before D, so the refresh is
taken at the next pattern boundary before any pick. With ``REFRESH`` at 28 or
more it starts at the later of the running pattern's slot end and D+3, and
the timer runs on whether or not a refresh has been taken, so one refresh is
taken for every interval. Below 28 the refreshes run back to back, as the
Aisne-DMC interface gives in section REFRESH (0x008).

A refresh can therefore hold the next pattern up to 30 cycles past the slot
end, but it absorbs the turnaround of at least 2 cycles that would otherwise
follow, so every bound below counts 28 cycles for each refresh, and the model's
search confirms them with this timing.

INIT
~~~~

The initialization runs once after a commit with ``CTRL.INIT``, as JESD79-2
gives it in its power-up and initialization sequence. ``dfi_cke_pN`` is low
from reset until step 3. Every command is in p0 of its cycle, with the other
phase deselected. The waits are those of the RTL, which are longer than the
standard asks.

.. list-table::
   :header-rows: 1
   :widths: 6 44 20 30

   * - step
     - command
     - address, bank
     - wait after it, core cycles (minimum)
   * - 1
     - ``dfi_init_start`` until ``dfi_init_complete`` is 1
     -
     -
   * - 2
     - CKE low, deselect
     -
     - ``INIT_WAIT`` (default 28000 = 200 us, 200 us)
   * - 3
     - CKE high, deselect
     -
     - 56 = 400 ns (400 ns)
   * - 4
     - PREA
     - A10 = 1
     - 4 (tRPA 6 clocks)
   * - 5
     - EMRS2
     - 0x0000, bank 2
     - 4 (tMRD 2 clocks)
   * - 6
     - EMRS3
     - 0x0000, bank 3
     - 4
   * - 7
     - EMRS1: DLL enabled, Rtt 75 ohm (A6 = 0, A2 = 1), AL 0
     - 0x0004, bank 1
     - 4
   * - 8
     - MRS: BL 8, sequential, CL 5, DLL reset, WR 5
     - 0x0953, bank 0
     - 4
   * - 9
     - PREA
     - A10 = 1
     - 4
   * - 10
     - REF
     - 0
     - 19 (tRFC 36 clocks)
   * - 11
     - REF
     - 0
     - 19
   * - 12
     - MRS as step 8 with A8 = 0
     - 0x0853, bank 0
     - 4
   * - 13
     - EMRS1 with OCD default (A9..A7 = 111)
     - 0x0384, bank 1
     - 4
   * - 14
     - EMRS1 with OCD exit (A9..A7 = 000)
     - 0x0004, bank 1
     - until 100 cycles after step 8 (200 clocks for the DLL)

``dfi_init_start`` falls one edge after ``dfi_init_complete`` is registered,
and an ``INIT_WAIT`` of 0 acts as 1. ``STATUS.INIT_DONE`` rises exactly 100
cycles after the MRS of step 8, and no pick is made before it. A second INIT,
while one runs or after ``INIT_DONE``, is ignored.

Arbitration
-----------

Credits and picks
~~~~~~~~~~~~~~~~~

Each client has a 16-bit credit in 1/4096 atom, a 9-bit ``RATE`` in 1/4096
atom a cycle (256 is the whole data bus) and a 4-bit ``BURST`` in atoms. In
every cycle

   credit <= min(credit + RATE - (picked ? 4096 : 0), BURST x 4096)

and credits are 0 after a core reset. A client is eligible when its mirrored
``head_valid`` is 1 and its credit is at least 4096, and for a READ only
while fewer than four READs are outstanding, the depth of the read fanout's
tag FIFO. A READ is outstanding from its grant until the fanout's input
register has taken its beat 15, and a pick at P no longer counts a READ whose
beat 15 was taken at P-2 or earlier (``dfi_rddata_valid`` in cycle P-3).
With the PHY of the interface at most two READs are outstanding at a pick, so
no pick waits for the FIFO and the figures below hold. A PHY with a longer
read return latency holds back the fifth READ of a chain, which the latency
bounds and rates below do not include. When the sequencer
requests a pick and no refresh is due, the lowest eligible index is picked,
and the pick and the winner's credit update are registered at the same edge,
so the next pick sees the spent credit. The credit fits 16 bits because it
never exceeds 15 x 4096 + 511.

Bus capacity
~~~~~~~~~~~~

The worst mix for the bus is strict alternation, one R2W and one W2R for
every two atoms, 19 cycles an atom on average. Refresh takes 28 cycles in
every 1092. The largest total of ``RATE`` that the bus can always serve is
therefore

   floor(4096 x (1092 - 28) / (19 x 1092)) = 210

and every guarantee below holds only while the five ``RATE`` values add up
to 210 or less. In strict alternation with refresh the data bus is busy
16/19 x 1064/1092 = 82.1% of the cycles.

Latency bound
~~~~~~~~~~~~~

Let E be the first pick edge at which client c is eligible. The worst start
of its pattern was found by searching every sequence of competing picks, idle
gaps and refreshes (``python3 model/dmc_model.py --figures``). With no
higher-priority traffic the pattern starts at E+24 at the latest, or E+52
with a refresh, against E+2 (READ) or E+3 (WRITE) on an idle bus. The worst
case is a lower-priority pattern picked at E-1 after an idle gap, with a
turnaround on each side: a READ slot that ends at E+2, a WRITE picked at E-1
that starts at E+4 after R2W, and the READ of client c at E+24 after W2R.

Every higher-priority atom in the window adds one slot and half a
turnaround pair, so with N such atoms and M refreshes

   L_c = 24 + 19 N + (N mod 2) + 28 M

   N = sum over j < c of (BURST_j + floor(RATE_j x L_c / 4096))

   M = floor(L_c / REFRESH) + 1

which is iterated from L_c = 0 to its fixed point. The search confirms the
formula as an upper bound for N up to 2, with and without a refresh, and it
is exact for N = 0 and N = 2. The
worst-case head-of-queue latency, from the handshake of a request at an
empty queue (for a write the later of that and its last beat) to its ACT on
the DFI, is 3 + L_c cycles.

Guaranteed rate
~~~~~~~~~~~~~~~

While the ``RATE`` total is 210 or less, a backlogged client c receives
``RATE_c``/4096 atoms a cycle, provided that ``BURST_c`` can hold the credit
that it earns while it waits, so that none is lost to the cap. The model
finds the smallest such ``BURST`` by scanning every window W of a backlogged
interval for the credit earned, ``RATE_c`` x W, less the atoms served, which
are at least (W - 25 - 28 M(W)) / 19 + 1 - N(W). Roughly, ``BURST_c`` >=
1 + ``RATE_c`` x L_c / 4096. A client whose ``BURST`` is smaller keeps its
latency bound but loses the rate guarantee.

Safety processor
~~~~~~~~~~~~~~~~

The safety processor's one-atom buffers allow it one atom per buffer
turnaround in each direction, so its guarantee is the lower of its ``RATE``
share and that turnaround. The register bank clamps its ``RATE`` to
``SAF_RATE_MAX`` = 46, a localparam of ``dmc_regs``, and ``CLIENT0.RATE``
reads back clamped.

The read buffer is free for the next reservation at the handshake of beat
15. With a client that is always ready:

.. list-table:: Safety READ at S, then the next READ
   :header-rows: 1
   :widths: 20 80

   * - edge or cycle
     - event
   * - S+9+k to S+11+k
     - beat k through the fanout input, band mouth and flop buffer
   * - S+12+k, S+13+k
     - two registers across the field
   * - cycle S+14+k
     - beat k on ``saf_rdata`` from the port's output register
   * - S+30
     - handshake of beat 15, buffer free
   * - S+31
     - ``head_valid`` for the next READ
   * - S+32
     - arbiter mirror
   * - S+33
     - first possible pick, READ at S+35 on an idle bus

At S+11+k the port's first register takes beat k from the flop buffer in the
cycle in which it is filled, while the port's output stage has a free slot.
The output stage holds seven beats, its six prefetch registers and its output
register, and the flop buffer counts the beats that it has sent and the client
has not yet taken. Each handshake on ``saf_rdata`` returns a slot over two
registers, which is the length of the loop, so a client that is always ready
takes a beat in every cycle. A beat that finds no free slot stays in the flop
buffer and is sent from there, in order, once a slot returns. All seven slots
are free when an atom starts, because the atom before it was freed only at the
handshake of its beat 15, so beats 0 to 6 always leave in their fill cycle and
the flop buffer keeps beats 7 to 15 alone. A client that stalls delays the
handshake of beat 15, and the next READ then starts 5 cycles after it on an
idle bus.

The write buffer is free once beat 15 has been fetched:

.. list-table:: Safety WRITE at S, then the next WRITE
   :header-rows: 1
   :widths: 20 80

   * - edge
     - event
   * - S+13
     - fetch of beat 15
   * - S+14
     - slot freed in the flop buffer
   * - S+15, S+16
     - two registers across the field
   * - S+17
     - ``saf_wdata_ready`` = 1
   * - S+18 to S+33
     - handshakes of the next atom's 16 beats
   * - S+34
     - ``head_valid`` for the next WRITE
   * - S+35
     - arbiter mirror
   * - S+36
     - first possible pick, WRITE at S+39 on an idle bus

The flop buffer may release its write slot earlier than this, as long as no
intake overtakes a fetch of the same beat. That only shortens the figures
below, which are bounds.

Under load the safety processor is eligible again at E = S+33 (read) or S+36
(write), and the worst competing traffic delays it by the blocking of the
latency bound. For reads the worst case is a competing READ that starts at
S+19 after an idle gap, so its slot ends at E+2, then a WRITE picked at E-1
that starts at S+37 after R2W, and the safety READ at S+57 after W2R. A
camera WRITE picked in the chained slot after the safety READ gives S+54, and
a competing pattern in the pick slot at S+31 gives the same.

.. list-table:: Worst time between the S of two safety patterns of one kind
   :header-rows: 1
   :widths: 30 20 20 30

   * - direction
     - idle bus
     - loaded
     - loaded, with a refresh
   * - READ
     - 35
     - 57
     - 85
   * - WRITE
     - 39
     - 60
     - 88

These come from the exhaustive search of ``python3 model/dmc_model.py
--figures``. The clamp follows from the worst of them:
``SAF_RATE_MAX`` = floor(4096 / 88) = 46. At that rate the safety processor
earns less than one atom of credit per worst turnaround (46 x 88 = 4048), so
with ``BURST`` of 2 or more it receives its whole ``RATE`` in every load, and
its latency bound is 3 + 52 = 55 cycles. A ``RATE`` of 46 is 201.2 MB/s. The
worst write case with a refresh is a competing WRITE slot that ends at E+2, a
READ picked at E-1 that starts at E+6 after W2R, and a refresh due one edge
before that READ's slot ends, which starts two cycles after it.

Testbench settings and figures
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The sustained workload run (``test=workload``) uses these settings. They add
up to 202, within the 210 that the bus can serve, and every ``BURST`` covers
its client's wait. Rates are in 1/4096 atom a cycle, and 1 is 4.375 MB/s.

.. list-table::
   :header-rows: 1
   :widths: 12 10 10 14 16 18 20

   * - client
     - ``RATE``
     - ``BURST``
     - smallest ``BURST``
     - guaranteed rate
     - latency bound, cycles
     - mix
   * - ``saf_``
     - 46
     - 2
     - 2
     - 201.2 MB/s
     - 55
     - random reads and writes
   * - ``disp_``
     - 56
     - 3
     - 3
     - 245.0 MB/s
     - 113
     - reads
   * - ``cam_``
     - 48
     - 4
     - 4
     - 210.0 MB/s
     - 245
     - writes
   * - ``adas_``
     - 32
     - 7
     - 7
     - 140.0 MB/s
     - 587
     - random reads and writes
   * - ``cpu_``
     - 20
     - 14
     - 14
     - 87.5 MB/s
     - 2041
     - random reads and writes

With every client saturating its port and refresh at 1092, the model keeps
the data bus busy 78.9% of the cycles over 200,000 cycles, against the
requirement of 75%, and every client receives exactly its ``RATE``. The bus
load is set by the ``RATE`` total, 202 x 16 / 4096 = 78.9%. With every
``RATE`` at 511 the same mix keeps the bus 94.1% busy, because the display's
reads then take most slots and few turnarounds remain. The testbench prints
the measured figure as ``FIGURE dfi_busy_pct``.

Ordering
--------

Requests are picked one atom at a time and the DRAM executes them in pick
order, so every outcome that a client sees follows from the pick order, as
the interface's table of requests that meet gives it. Inside the block
requests meet on these resources:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - resource
     - outcome
   * - one client's queue
     - Reads and writes are picked in acceptance order. A head that waits
       for its buffer holds up the requests behind it.
   * - the arbiter, two clients eligible at one pick
     - The lower index is picked. The other stays eligible, with its
       credit unchanged.
   * - the pick request and a due refresh
     - The refresh is taken first, at the next pattern boundary.
   * - a write atom and its request
     - Atoms pair with write requests in order, whatever reads come
       between them.
   * - a malformed atom
     - The port drops the beats as the interface gives it (an early
       ``P_wlast`` itself ends the drop) and marks the atom bad. When its
       paired request reaches the queue head and the atom is complete, the
       port pops the request without raising ``head_valid``, so there is no
       pick, no credit spent and no DRAM write, and the next request becomes
       the head. The request keeps its place in order.
   * - a write slot, intake and fetch
     - A slot is refilled only after its fetch has read it (beat 15's
       fetch frees it).
   * - a read atom, fill and delivery
     - Beats are written and delivered in arrival order into the atom
       reserved at P+1.
   * - the tag FIFO and read data
     - Each valid beat goes to the oldest tag, and a beat with the FIFO
       empty is dropped.
   * - a commit and running patterns
     - The set is applied only in a cycle with ``seq_apply_ok``, so a
       pattern in progress completes with the old set.
   * - a commit and a BIST run
     - The commit waits until ``bist_active`` falls.
   * - a BIST start and traffic
     - The start is refused unless the core is quiet.
   * - a core reset and read data in flight
     - The data is dropped at the fanout.

Configuration commit
--------------------

Software writes the committed registers (``CTRL``, ``REFRESH``,
``INIT_WAIT``, ``CLIENT0`` to ``CLIENT4``) on the APB side and starts a
commit by writing 1 to ``COMMIT``. The register bank clamps two fields as it
stores them: ``REFRESH`` to 1092 (`REFRESH`_) and ``CLIENT0.RATE`` to
``SAF_RATE_MAX`` (`Safety processor`_). Reads and the commit carry the
stored values. The APB side raises a request that crosses
to the core through ``dmc_sync``, in a four-phase handshake with the
acknowledge coming back the same way.

The core copies the whole set into a staging copy in the first cycle in which
it sees the synchronized request. It applies the copy, and acknowledges, only
when the request has stayed high for three more core cycles, ``seq_apply_ok``
is 1 and ``bist_active`` is 0. ``seq_apply_ok`` is 1 while the sequencer requests a pick, and
otherwise unless a READ, WRITE or refresh is pending or still issuing
commands, from its pick or the refresh start to its last RDA, WRA or REF. ``INIT``, ``BIST``
and ``CLEAR`` act once, as one-cycle pulses, in the cycle in which the set is
applied.

An APB reset drops the request. A copy staged before the reset can still be
applied up to two core cycles after the reset asserts, whole and never mixed
with cleared bits. Otherwise the core sees the drop within the three cycles and
discards its staging copy, and the applied set stays. ``COMMIT`` reads 1 until
the core has dropped its acknowledge. While a commit is pending, a write to a committed register
or to ``COMMIT`` is refused with ``apb_pslverr`` = 1 and changes nothing, so
the set that the core copies cannot be torn. A commit pending at a core reset
stays pending: the core sees the request again after its reset ends and
applies the set then, on top of the defaults that the reset restored. A
commit during a BIST run stays pending until ``bist_active`` falls.

Status returns continuously the other way: the core takes a snapshot and
hands it to the APB side over its own four-phase handshake, so a status read
is at most about 250 ns old. The core loads its snapshot register
``status_set`` only while neither its request nor the synchronized
acknowledge is high, and never while it is in reset. A core reset drops the
request, and the APB side can still capture on it for up to three
``apb_pclk`` edges after the drop, which the reset's minimum length outlasts.
The APB side's copy is therefore the snapshot from before the reset, whole,
until the first transfer after the release.

Resets
------

``rst_n`` and ``apb_presetn`` are asserted asynchronously and released
through a ``dmc_reset_sync`` in their own domain, at the second rising edge
after the port rises. In test mode the raw port replaces the synchronized
reset, and in shift ``scan_en`` holds it inactive.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * -
     - core reset alone
     - APB reset alone
     - both
   * - queues, buffers, tags
     - emptied, requests and undelivered reads lost
     - kept, traffic goes on
     - emptied
   * - credits
     - 0
     - kept
     - 0
   * - sequencer and DRAM
     - idle, CKE low, contents lost, INIT needed again
     - kept
     - as core reset
   * - applied configuration
     - defaults (``ENABLE`` 0, ``RATE`` 0, ``BURST`` 1, ``REFRESH`` 1092,
       ``INIT_WAIT`` 28000), ports closed
     - kept
     - defaults
   * - register bank
     - kept
     - defaults
     - defaults
   * - pending commit
     - completes after the release
     - dropped, staging copy discarded
     - dropped
   * - status, sticky errors, BIST results
     - cleared in the core, returned again after release
     - APB copy cleared, refilled by the next snapshot
     - cleared

No port accepts a transfer while the logic behind it is in reset, and
``P_req_ready`` and ``P_wdata_ready`` stay 0 until a commit with ``ENABLE`` =
1 is applied after release.

Each reset must be held low for at least 65 ns with both clocks running. The
partner of every crossing sits in the other domain and is not reset with it,
so a reset must last until that partner has seen the reset level through its
two synchronizer flops and the register that acts on them. That is three
``apb_pclk`` cycles (60 ns) for the APB side watching the core's acknowledge
and status request, and three core cycles for the core watching the APB
request, which the three-cycle staging check then rejects. 65 ns covers the
three ``apb_pclk`` cycles and at least nine core cycles (64.3 ns). The
testbench uses 65 ns.

Reset trees
~~~~~~~~~~~

Each reset reaches its registers from the test-mode multiplexer behind its
synchronizer (``rst_n_out`` of ``u_core_rst_sync`` and ``u_apb_rst_sync``)
through a buffer tree of its own. The tree is behind that multiplexer, so the
synchronized reset in functional mode, the raw port in capture and the
constant 1 that ``scan_en`` forces in shift all use it. Its loads are every
pin on the multiplexer's output, which are the RESET_B pins of the domain's
flip-flops. The synchronizers' own flip-flops are reset from the port and are
no part of a tree. Run reset-02 built the trees below, on the RTL with the
datapath gating.

.. list-table::
   :header-rows: 1
   :widths: 12 14 10 10 54

   * - tree
     - loads
     - levels
     - buffers
     - buffers by kind
   * - core
     - 925 RESET_B
     - 7
     - 191
     - 47 ``sg13g2_buf_16`` (the root, the third and second levels and
       their repeaters), 144 leaves (103 ``sg13g2_buf_2``, 41
       ``sg13g2_buf_1``)
   * - APB
     - 165 RESET_B
     - 3
     - 25
     - 1 root and 3 at the second level (``sg13g2_buf_16``), 21 leaves
       (``sg13g2_buf_2``)

A level is one buffer between the multiplexer and a load, and no load may be
more than 8 levels away. Every tree is built with ``sg13g2_buf_1`` to
``sg13g2_buf_16`` alone, so no load sees an inverted reset.

Loads are grouped by place from the leaves up. The loads of a level are split
in two across the longer side of their bounding box, each half taking loads
in proportion to the number of 8-load groups that it needs, and each half is
split again until a group holds at most 8 loads, the library's
``default_max_fanout``, and spans at most a half-perimeter of 200 um. A group
of few loads that spans more than that is cut at its widest gap, so a lone
register far from the others gets a leaf of its own. Each group gets a buffer
at the mean place of its loads. These buffers are the loads of the next level
up, whose span limit is four times that of the level below (800 um, then
3,200 um), until 8 or fewer are left. The root drives those, and it stands
beside the multiplexer, so that the multiplexer drives a net of a few
microns.

The span limit sizes the leaves. Eight RESET_B pins take 39 fF, and 200 um of
wire with its Steiner detours about 45 fF at 0.17 fF/um, so a leaf drives at
most about 85 fF. A buffer's output transition at the slow corner rises about
6.2 ns/pF divided by its drive strength, which puts a ``sg13g2_buf_2`` at
0.26 ns there. Each leaf is the smallest buffer whose output transition at
the slow corner, with the placement's wire estimate, is at most 0.3 ns. At
that transition the recovery time of ``sg13g2_sdfrbpq_1`` is about 0.3 ns at
the slow corner (0.28 ns in reset-01's worst path).

Every buffer above the leaves is ``sg13g2_buf_16``, and the root and the
third level reach a load more than 500 um away through repeaters. The tree is
kept from the repair, which would otherwise mend nets that a switching
neighbour could pull far enough to reset a register, so the tree must resist
that itself. The repair's estimate of that pull rose with a net's length and
fell with its driver's strength: on the first layout of the tree, which was
sized by transition throughout, it flagged 13 nets of 390 to 2,700 um (run
reset-01 gives the trials). With ``sg13g2_buf_16`` throughout it passed
second-level nets up to about 800 um, and still flagged the root's and the
third level's nets of 1,300 to 2,700 um. The repeaters stand on a straight
line from the driver to the load, the first within 500 um of the driver and
the others at most 1,000 um apart, so that neither the driver's net nor a
repeater's spans much more than 1,000 um. Repeaters every 800 um or less put
the longest branch at 8 levels, the limit. A buffer that falls on a macro row or the keep-out is moved
off it (section `Reset tree placement`_), which can lengthen a segment: the
longest repeater net of reset-01 has 1,368 um of wire.

The nets above the leaves are routed on Metal4 and Metal5. Sized and
repeated as above but free to use every layer, 3 to 5 of them were still
flagged at 0.63 to 0.71 of the supply (run reset-02): root repeater nets of
700 to 900 um and second-level nets in the macro channels, whose routes ran
mostly on Metal3 and Metal2 beside the write buffers' capture buses, clock
nets and repair buffers, and round the macros. The estimate takes a net's
layers into account. On Metal4 and Metal5 the same nets have 15 to 30% less
wire capacitance, since they cross the macros instead of going round them,
and none of them is flagged after placement, the clock tree or global route.
Release 1.0's placement repair had reached the same by cutting the core
reset's nets into strings of up to 41 buffers. The leaves stay on any layer,
since their nets are short and reach Metal1 pins. Sign-off measures no
crosstalk.

Insertion delay is measured from the multiplexer's output to the RESET_B
pins, and the slack at those pins in ``func``. Recovery at the slow corner is
the period less the launch (clock to Q of ``sync_out``, its wire to the
multiplexer and the multiplexer, about 1.05 ns), the tree, the recovery time,
the setup uncertainty (0.215 ns), the 5% OCV on the clock latency and the data
path, and the skew between the group trees. Removal at the fast corner is the
launch and the tree's shortest branch, less the hold uncertainty (50 ps), OCV
and skew. The APB tree's paths are on ``apb_pclk`` (20 ns) in ``func``, so its
recovery is far larger. The planned figures were estimates from release 1.0's
placement. Run reset-02 measured the others on its ECO layout with the
sign-off's extraction (``make reset-report``), and the sign-off's slack check
read the same recovery and removal there.

.. list-table:: Reset trees in ``func``, ns
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - figure
     - core, plan
     - core, reset-02
     - APB, plan
     - APB, reset-02
   * - insertion delay, slow
     - 1.5
     - 0.837 to 1.547
     - 0.8
     - 0.491 to 0.586
   * - insertion delay, fast
     - 0.6
     - 0.380 to 0.721
     - 0.35
     - 0.210 to 0.253
   * - recovery, slow
     - +3.5
     - +4.145
     - +17
     - +17.612
   * - recovery, fast
     - +5.5
     - +5.723
     -
     - +18.673
   * - removal, slow
     - +1.5
     - +1.421
     -
     - +1.387
   * - removal, fast
     - +0.6
     - +0.568
     - +0.5
     - +0.532

Release 1.0 met recovery in ``func`` at the slow corner by 0.375 ns (run
signoff-06), through up to 41 repair buffers in series, and the tree must
give at least that. In shift ``scan_en`` holds the tree at 1, so no reset path
is timed beyond the synchronizers. In capture the raw port drives the tree
through the multiplexer's other input, under the constraints' bound of 7.0 ns
from the port, with no hold check. Run reset-02 meets that bound by 4.369 ns
(core) and 3.995 ns (APB) at the slow corner.

Memory BIST
-----------

``dmc_bist`` runs March C- on all 15 macros at once through their BIST ports,
on ``clk``, when a commit with ``CTRL.BIST`` is applied. The start is refused,
setting ``BIST_REFUSED`` and changing nothing else, unless the applied
``ENABLE`` was 0 before that commit and stays 0 in it, and every ``port_idle``,
``fanout_idle`` and ``seq_idle`` is 1 in the start cycle and the four cycles
before it. ``seq_idle`` means no pick pending, no
INIT running and no command, data enable or ODT activity left, and it stays 1
through refreshes. A commit that changes ``ENABLE`` and
sets ``BIST`` together is therefore refused. Refresh goes on during a run.

``bist_active`` is 1 from the start until every buffer is empty again after
the run. While it is 1 every port holds its ready outputs and ``head_valid``
at 0, and commits wait. The broadcast (``bist_en``, ``bist_men``,
``bist_wen``, ``bist_ren``, ``bist_addr``, ``bist_wdata``, ``bist_cmp``,
``bist_expect``) is registered in ``dmc_bist`` and again at each buffer before
the macro pins. MEN and BIST_MEN are 0 in the cycle before and the cycle
after every change of BIST_EN, as the macros require. Every read element of
the March reads port A and port B at the same address, and both are compared
at the buffer, which aligns ``bist_cmp`` to its own read latency. The compare
takes two register stages. The first registers a mismatch bit for every 16-bit
slice of each port's captured word, and the second ORs a macro's slices into
its sticky bit of ``bist_fail``.

While ``test_mode`` is 1, in shift and in capture, every wrapper holds MEN,
WEN, REN, BIST_EN, BIST_MEN, BIST_WEN and BIST_REN of both ports at 0. The
macros are tested by this BIST in functional mode and never by scan capture,
and shifted data on these pins would cost read and write energy at every shift
edge and could change BIST_EN with MEN at 1 in the capture cycle.

A run takes one setup cycle, BIST_EN rising with MEN low, 2,560 March
cycles, 8 drain cycles, BIST_EN falling and at least 3 more cycles until every
buffer is idle, about 2,574 cycles (18.4 us) in all. It ends with
``BIST_DONE`` = 1 and ``BIST_FAIL`` latched with one bit per macro. The
compare of the last read sets its bit of ``bist_fail`` at the end of the fifth
drain cycle, so the 8 drain cycles cover the two-stage compare and neither the
run length nor any timing seen at the registers depends on it.
``BIST_REFUSED`` is cleared only by a commit with ``CLEAR``.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - bits
     - buffer
     - macros
   * - 0 to 2
     - ``u_wbuf_cpu``
     - low word, high word, enables
   * - 3 to 5
     - ``u_wbuf_adas``
     - low word, high word, enables
   * - 6 to 8
     - ``u_wbuf_cam``
     - low word, high word, enables
   * - 9, 10
     - ``u_rbuf_cpu``
     - low word, high word
   * - 11, 12
     - ``u_rbuf_adas``
     - low word, high word
   * - 13, 14
     - ``u_rbuf_disp``
     - low word, high word

Clocks and modes
----------------

.. list-table::
   :header-rows: 1
   :widths: 20 20 15 15 30

   * - clock
     - port
     - period
     - modes
     - notes
   * - ``clk``
     - ``clk``
     - 7.14 ns
     - functional
     - core and DFI
   * - ``apb_pclk``
     - ``apb_pclk``
     - 20 ns
     - functional
     - asynchronous to ``clk``
   * - ``scan_clk0`` to ``scan_clk3``
     - same names
     - 20 ns, 50% duty
     - shift, capture
     - rising at 0, 5, 10, 15 ns in shift, all at 0 in capture

.. list-table::
   :header-rows: 1
   :widths: 20 15 15 50

   * - mode
     - ``test_mode``
     - ``scan_en``
     - clocks
   * - functional
     - 0
     - 0
     - ``clk``, ``apb_pclk``
   * - shift
     - 1
     - 1
     - ``scan_clk0`` to ``scan_clk3``, staggered
   * - capture
     - 1
     - 0
     - ``scan_clk0`` to ``scan_clk3``, aligned

Each group's clock comes from its own ``dmc_clock_mux`` (A0 the functional
clock, A1 the scan clock, S ``test_mode``): ``u_clk_mux_g0`` to
``u_clk_mux_g3`` select between ``clk`` and ``scan_clk0`` to ``scan_clk3``,
and ``u_clk_mux_apb`` between ``apb_pclk`` and ``scan_clk0``, so the APB side
is in group 0 in test. The timing budget is 3% of the period for setup
uncertainty (0.215 ns on ``clk``), 50 ps for hold and 5% OCV, at the slow
corner (1.08 V, 125 C) for setup and at both corners for hold. Crossings and
asynchronous inputs carry a ``set_max_delay`` of at most 7.0 ns.

``dmc_clock_gate`` gates register banks that share one enable, such as the
safety buffer beats, queue entries and configuration copies. Its test enable
is ``scan_en``, so every gate passes its clock in shift.

Datapath gating
~~~~~~~~~~~~~~~

In release 1.0 about 4,400 flip-flops took every edge of ``clk`` at 3.6 to
5 uW each at full traffic, while those behind gates drew under 0.5 uW. Most
are datapath registers that carry a beat in a small share of the cycles. The
banks below load only in the cycles whose value is used, each behind one
``dmc_clock_gate`` in its unit. Every gate takes the unit's clock, so it
belongs to the unit's scan group and sits on that group's tree between the
clock mux and its registers.

A gated bank never changes what a port or another unit sees. Either its D
input equals its output whenever the enable is 0, or every reader of the bank
uses it only under a valid bit that the enable implies. The capture registers
rely on the macro holding DOUT from one read to the next, which the macro's
data sheet (no-operation cycle) and the testbench's model both give. Each
gated unit is proved equal at every output to its ungated form, for all
inputs and across resets of the minimum length (``make proofs``).

.. list-table:: Gated banks, flip-flops and power at full traffic of release 1.0 (run release-1.0, sign-off per-instance power) and the share of cycles with the enable at 1 (its activity in the same run)
   :header-rows: 1
   :widths: 18 22 8 26 6 8 12

   * - unit
     - registers
     - flip-flops
     - enable
     - group
     - power, mW
     - enable at 1
   * - ``u_write_select``
     - ``mouth_saf``, ``mouth_cam``, ``mouth_adas``, ``mouth_cpu``, a gate each
     - 4 x 72
     - ``steer[3]`` bit of the band
     - 3
     - 1.372
     - 4.0 to 17.3%
   * - ``u_write_select``
     - ``selected``
     - 72
     - any ``steer[4]`` bit, or ``selected_valid``
     - 3
     - 0.425
     - about 37%
   * - ``u_write_select``
     - ``dfi_wrdata``, ``dfi_wrdata_mask``
     - 72
     - ``selected_valid`` or ``output_valid``
     - 3
     - 0.416
     - about 39%
   * - ``u_read_fanout``
     - ``beat_data``
     - 64
     - ``dfi_rddata_valid``
     - 3
     - 0.600
     - 38.2%
   * - ``u_read_fanout``
     - ``fill_data_saf``, ``_disp``, ``_adas``, ``_cpu``, a gate each
     - 4 x 64
     - ``fill_next`` bit of the client
     - 3
     - 1.037
     - 3.8 to 20.1%
   * - ``dmc_write_buffer`` (3)
     - ``a_addr``, ``a_data``
     - 80 each
     - ``intake_valid``
     - 0, 0, 3
     - 1.041
     - 4.0 to 17.3%
   * - ``dmc_write_buffer`` (3)
     - ``a_capture_lo``, ``_hi``, ``_mask``
     - 80 each
     - ``bist_reading``
     - 0, 0, 3
     - 1.164
     - 0 in traffic
   * - ``dmc_write_buffer`` (3)
     - ``b_capture_lo``, ``_hi``, ``_mask``
     - 80 each
     - ``b_reading`` or ``bist_reading``
     - 0, 0, 3
     - 1.075
     - 4.0 to 17.3%
   * - ``dmc_read_buffer`` (3)
     - ``a_data``
     - 64 each
     - ``fill``
     - 0, 0, 3
     - 0.771
     - 3.8 to 20.1%
   * - ``dmc_read_buffer`` (3)
     - ``a_capture_lo``, ``_hi``
     - 64 each
     - ``bist_reading``
     - 0, 0, 3
     - 0.926
     - 0 in traffic
   * - ``dmc_read_buffer`` (3)
     - ``b_capture_lo``, ``_hi``
     - 64 each
     - ``b_reading`` or ``bist_reading``
     - 0, 0, 3
     - 0.783
     - 3.8 to 20.1%

The buffers are ``u_wbuf_cpu``, ``u_wbuf_adas`` and ``u_wbuf_cam``, and
``u_rbuf_cpu``, ``u_rbuf_adas`` and ``u_rbuf_disp``, in groups 0, 0 and 3.
Why each bank's value is not needed while its enable is 0:

- Band mouth. ``selected`` takes ``mouth_c`` only when ``steer[4][c]`` is 1,
  and ``steer[4]`` is ``steer[3]`` one edge later, so the mouth was loaded at
  that edge. ``steer`` resets to 0.
- ``selected`` and the DFI write data registers read 0 between writes, as in
  release 1.0, so they cannot simply hold. ``selected_valid`` is any
  ``steer[4]`` bit one edge later and ``output_valid`` is ``selected_valid``
  one edge later. Each is 0 only when its register already holds 0, so with
  both enables at 0 the register's D (0) equals its output. Both reset to 1,
  so the registers load in reset and at the first edge after it, as before.
- Fanout input register. ``fill_next`` is 0 unless ``beat_valid``, which is
  ``dfi_rddata_valid`` registered at the same edge as ``beat_data``.
- Fanout mouths. ``fill_next[c]`` is already the register's load condition,
  so D equals the output while it is 0.
- Port A pins of a buffer. A macro takes DIN and ADDR only at an edge with MEN
  at 1, and MEN is ``a_write``, which is ``intake_valid`` (write buffer) or
  ``fill`` (read buffer) registered at the same edge as the data.
- Capture registers. DOUT of a port changes only after an edge with a read at
  that port's pins. ``b_reading`` is the port B read pin registered (it exists
  in the read buffer, and the write buffer gains it) and ``bist_reading`` is
  ``bist_ren_pin`` registered, which covers the BIST reads of both ports.
  Port A reads only in BIST, since its REN is tied to 0. With the enable at 0,
  DOUT still holds the word that the register captured, so D equals the
  output. ``bist_reading`` resets to 1, so the captures follow DOUT through a
  reset as before.

The gating adds 29 gates and 11 flip-flops: ``selected_valid`` and
``output_valid`` in the write select, ``b_reading`` and ``bist_reading`` in
each write buffer, and ``bist_reading`` in each read buffer. Group 0 gains 12
gates and 6 flip-flops, group 3 17 gates and 5 flip-flops (section Scan).
Groups 1 and 2 did not change, so the flip-flop balance stayed at 8.9% (section Scan gives the present groups).

A gate checks its enable against the edge at its own CLK pin, which comes
earlier than its registers' edge by the branch below it. Every enable is a
register output or a few gates from registers, but for the fanout's input gate,
whose enable is the input ``dfi_rddata_valid`` with 3.6 ns of input delay.
If that path fails at placement, ``beat_data`` stays ungated.

The banks above drew 9.61 mW in release 1.0. With each gated in the cycles
whose enable is 0, their flip-flops were expected to save up to 8.5 mW, less
what a gated flip-flop still draws (0.14 to 0.27 uW in the safety buffer's
banks) and the gates' own power (about 1.6 uW each). The leaf buffers below
each gate stop with it, which lowers the clock tree's share as well.

.. list-table:: Power at full traffic, sign-off's power check at the slow corner, release 1.0 against run gating-01
   :header-rows: 1
   :widths: 46 18 18

   * - part
     - release 1.0, mW
     - gating-01, mW
   * - ``u_write_select``, flip-flops and gates
     - 2.287
     - 0.948
   * - ``u_read_fanout``, flip-flops and gates
     - 1.758
     - 0.666
   * - three write buffers, flip-flops and gates
     - 3.950
     - 1.243
   * - three read buffers, flip-flops and gates
     - 3.177
     - 1.016
   * - clock class
     - 11.07
     - 8.07
   * - sequential class
     - 19.70
     - 12.32
   * - total (``power_mw``)
     - 33.95
     - 23.22

The release target of 32.25 mW is met with 9 mW to spare.

Left ungated: the arbiter's head mirror, whose valid bit is 1 in 77 to 96% of
the cycles, and its credits, which change in every cycle until they reach
their cap. The sequencer holds control state, counters and the DFI output
registers, which load under their own conditions. The safety port's
crossing pipeline is outside this change.

The new gates pass the clock in shift, so the shift load keeps every
flip-flop. The own check ``check-ir-shift`` read 39.26 mW in all on the
layout of run gating-01, with groups 0 to 3 at 24.2%, 19.3%, 14.9% and 24.5%
(40.13 mW and at most 25.9% in release 1.0).

Hold
~~~~

Most registers meet hold through their own clock to output and wire. The
SRAM inputs do not. By their Liberty models the macros need 0.9 to 1.4 ns of
hold at the slow corner and 0.35 to 0.65 ns at the fast corner, and the
registers in front of them give about 0.5 ns at the slow corner. With the
macros clocked at the registers' latency, as the tree builder balances them,
about 800 delay cells and buffers went on the macro inputs in release 1.0.
The macros are therefore clocked earlier. After the tree, each macro's clock
pins get a leaf buffer of their own, which is moved up the tree one level at
a time until the macro's inputs meet the hold margin below at both corners.
A leaf takes a net only where the fanout limit of 8 leaves room, and never a
trunk net, which keeps its wide spacing rule. Legs from trunk nets to the
macros crossed the east band beside the ADAS write row, where global routing
then ended 18 tracks over. The macros' inputs give up setup for this, and
their read data gains the same time. In run repair-01 every macro moved 2 or
3 levels, its hold at the slow corner grew by 0.25 to 0.50 ns, and the worst
setup at a macro input became +0.76 ns on placement estimates. The hold
repair pads what the move leaves, at 8 of the 15 macros.

The hold repair after the tree and after global routing pads every end to
20 ps above its requirement on estimated wires. The ECO then times the routed
layout in each mode at both corners, as sign-off does, and pads every end
under 10 ps, and every output port under 50 ps, with a delay cell sized to
the shortfall: ``sg13g2_dlygate4sd1_1``
up to 60 ps, ``sg13g2_dlygate4sd2_1`` up to 100 ps and ``sg13g2_dlygate4sd3_1``
beyond, where the setup slack covers the longer cell. The 20 ps are those
10 ps and 10 ps of estimate error. On the layout of route-07, the extraction
read 95% of the ends that the repair had padded at most 30 ps below the global
routing estimate at the fast corner, and 99% at most 74 ps, which the ECO's
cells cover. With 40 ps the ECO padded 19 ends in run repair-01, and with
20 ps and the skew bound of 0.15 ns below it padded 12 in run area-01, where
the hold cells took 18,900 um2 against 22,500 um2 at 40 ps and 0.25 ns. The
margin was 100 ps while the flow's timing differed from sign-off's by up to
0.3 ns (Aisne-DMC design review, item 27). An output port's delays count
from the register nearest the tree's mean arrival, and the ECO's own cells
can move that reference to another register. On derivative B the new
reference arrived 45 ps later at the fast corner, and 31 ``dfi_wrdata`` ends
lost that much hold (run clkslew-03), hence the ports' 50 ps.

Clock tree
~~~~~~~~~~

Below each clock mux the tree builder builds one tree on the functional
clock, with a branch below each clock gate. The muxes are locked beside the
clock ports where placement puts them, since the builder otherwise moved them
into the field and copied them. Each leaf drives at most 8 clock pins, the
kit's fanout limit, and the skew is bounded to 0.15 ns over the four group
trees, which left fewer hold cells than 0.25 ns and fewer tree and repair
cells than 0.10 ns (run area-01). No buffer distance is set, because the builder's floor of 40 rows
stacked levels on this die (run cts-01). After the tree, delay cells on the
register bank's scan clock input make up for its shorter tree against group
0, so that shift and capture see one tree from ``scan_clk0``.

The tree's power is the internal power of its buffers, which follows their
drive strength and hardly their load, and the switching of its wires and
clock pins. At the slow corner a cycle takes about 16 fJ in an
``sg13g2_buf_2``, 29 fJ in an ``sg13g2_buf_4`` and 57 fJ in an
``sg13g2_buf_8``. At full traffic only the branches that are not gated count.
In release 1.0 the tree drew 11.07 mW of the 33.95 mW: 5.89 mW in its 621
leaves that are not gated, 502 of them ``sg13g2_buf_4``, 5.07 mW in the
levels above them with the muxes and gates, and 0.10 mW in the gated branches
(run clocktree-01). The builder had sized each cell for a slew of 84 ps at
the registers at the slow corner, which it takes from the library.

The flow therefore sets a slew limit of 0.19 ns on the clock paths before the
tree is built. The builder then aims at 146 ps at the registers at the slow
corner, and one ``sg13g2_buf_2`` drives a leaf of eight flip-flops. At the
typical corner, where sign-off allows 150 ps at a clock pin, the tree reaches
93 ps. The limit stays in the constraints that the layout is finished with,
and so in the hand-off's ``aisne_dmc.sdc``.

The limit holds at every pin of the clock network, the muxes, buffers and
clock gates included, in each mode at each corner. The own check
``check-clock-slew`` reads every such pin on the final layout with the
corner's extraction and fails above the limit of the final constraints. The
timing tool's own slew report counted none of the clock pins over a
``-clock_path`` limit (run clkslew-01). The builder holds the registers to
its aim, but not the nets above the leaves. In run clkslew-01 a long trunk
net of clocktree-01 read 0.198 ns at the slow corner, and the build of
90177d4 read 0.219 ns at a leaf's input and 0.193 ns behind the clock mux of
group 2, so both fail the check.

The tree stage therefore sizes the tree to the limit itself, after the SRAM
clocks are moved and before its setup and hold repair. It times the tree at
the slow corner with the placement's wire estimate and gives the driver of
every clock net whose worst pin reads over a threshold the next size of its
family (``sg13g2_buf``, ``sg13g2_inv``, ``sg13g2_mux2``), until none does. On
the layout of 35d2da1 the extraction read up to 55 ps more than this estimate
on nets off the trunks, on long wires behind small drivers, and up to 21 ps
more on the trunks and under the largest cells. So the threshold is
0.169 ns on the trunks and for the largest cells, and 0.153 ns off the
trunks, where the long nets that the estimate misses by more are judged
again below. A net whose driver is already the largest size and more than
one load is split, its far half of loads going to an ``sg13g2_buf_8``
halfway from the driver to their centre, and one with a single load is
reported. In run clkslew-02, with a threshold of 0.135 ns off the trunks,
the stage resized 95 drivers (51 of them from ``sg13g2_buf_2`` to ``_4``)
and split no net, and the final layout read 0.178 ns at the slow corner,
against 0.224 ns before, at 791 um2 more cell area.

The placement's estimate does not see that the macros close Metal2 and
Metal4, the only upright signal layers, over the whole field. A clock net
between two channels runs round the rows through a column gap or past the
field's edge. On release 1.5's derivative B one such net of about 1,500 um
read 0.194 ns at the slow corner where the estimate had put it at 0.145 ns
(run clkslew-03). So the stage then routes the design globally and holds every
clock net off the trunks whose pins span 100 um or more to 0.153 ns by the
larger of the placement and global route estimates, which the extraction
exceeded by at most 37 ps on release 1.5's layouts. The driver gets its next
size, or, under a largest cell, the loads behind the middle of the global
route to the worst load go onto a new ``sg13g2_buf_8`` there. Neither
estimate judges a trunk within 50 ps, since the global routes do not price
the trunks' wide rule. So every clock net, the trunks included, is judged
again after detailed routing, by an extraction of the routed metal with the
final extraction's capacitance scale at the slow corner, and held to
0.180 ns in the same way. The changed nets are routed again before the
timing ECO, which then pads hold on the final tree. With both passes behind
it, the sizing by placement enlarges 22 and 31 drivers of derivative B and
the level ``aisne_dmc``, where at 0.135 ns it enlarged 110 and 93 and took
derivative B's power over its goal. Each added buffer draws about
8 uW of its own at full traffic and delays its branch, so each pass takes only the nets
that need it. On the layouts of release 1.6 the passes changed 21 nets of
derivative B and 11 of the level ``aisne_dmc``, and the worst clock pin read
0.177 and 0.173 ns at the slow corner (run clkslew-03).

.. list-table:: Clock tree at full traffic, sign-off's power and clock checks, release 1.0 against run clocktree-01
   :header-rows: 1
   :widths: 52 24 24

   * - figure
     - release 1.0
     - clocktree-01
   * - leaves not gated (``sg13g2_buf_2``, ``_4``, other)
     - 621 (48, 502, 71)
     - 567 (395, 109, 63)
   * - cells of the trees, with muxes and gates
     - 1,908
     - 1,856
   * - leaves not gated, levels above them, gated branches, mW
     - 5.89, 5.07, 0.10
     - 5.09, 4.33, 0.10
   * - clock class (``clock_power_mw``)
     - 11.07 mW
     - 9.53 mW
   * - total (``power_mw``)
     - 33.95 mW
     - 32.16 mW
   * - mean arrival of ``clk`` at the registers, slow corner
     - 2.120 ns
     - 2.107 ns
   * - skew, port skew (``clock_skew_ns``, ``port_skew_ns``)
     - 0.306 ns, 0.191 ns
     - 0.314 ns, 0.182 ns
   * - slew at a clock pin, typical corner
     - 63 ps
     - 93 ps

Scan
----

Every flip-flop is a scan flip-flop of the kit (such as sg13g2_sdfrbpq_1)
and belongs to the group of its clock. Each unit takes one group clock, and
the largest group may hold at most 10% more flip-flops than the smallest, so
that the four shift edges switch similar loads. The floorplan and scan check
counts the scan flip-flops on each group's clock tree in the placed layout and
fails above that. The macros are not in any chain, since the BIST tests them,
and ``test_mode`` holds all their control pins at 0 in shift and capture.

.. list-table:: Groups, counted by the floorplan and scan check on the CI placement (``make ci-place``) of this grouping
   :header-rows: 1
   :widths: 8 12 56 12 12

   * - group
     - clock
     - units
     - flip-flops
     - clock gates
   * - 0
     - ``scan_clk0``
     - ``u_port_cpu``, ``u_wbuf_cpu``, ``u_wbuf_adas``, ``u_rbuf_cpu``,
       ``u_rbuf_adas``, ``u_regs`` (both sides), reset synchronizers
     - 2,165
     - 36
   * - 1
     - ``scan_clk1``
     - ``u_port_saf``, ``u_port_adas``, ``u_port_cam``, ``u_bist``
     - 2,179
     - 36
   * - 2
     - ``scan_clk2``
     - ``u_flop_buffer``, ``u_arbiter``
     - 2,043
     - 25
   * - 3
     - ``scan_clk3``
     - ``u_port_disp``, ``u_wbuf_cam``, ``u_rbuf_disp``, ``u_sequencer``,
       ``u_write_select``, ``u_read_fanout``
     - 2,033
     - 30

The safety buffers hold 1,820 flip-flops, the write atom and beats 7 to 15 of
the read atom, and the arbiter (223) shifts with them, since both stand in
the east band. The display port (557 flip-flops) is in group 3, next to the
camera and display band. The BIST controller (55 flip-flops) shifts with
group 1 although it is placed in the north band, and the safety port with
its 1,113 flip-flops, among them the seven output slots of its read path,
makes group 1 the largest. The largest group is 7.2% above the smallest.

There are 16 chains, balanced to within one flip-flop (526 and 527
flip-flops, with 8 lockup latches, in the placement above). Chain n runs from
``scan_in[n]`` to ``scan_out[n]``, is shifted by ``scan_clk{n/4}`` and starts
in group n/4. A chain may continue into the
next or previous group (k to k+1 or k-1, never between 0 and 3), and each
such step has a lockup latch, sg13g2_dllrq_1 with its reset tied inactive,
clocked by the launching group's clock and transparent while that clock is
low. Without the latch a step to a later clock 5 ns behind would take the new
value, so two flip-flops would become one stage. Static timing sees that step
as a legal 5 ns path, so the scan shift simulation on the final netlist runs
the four clocks at their real stagger and checks the length and contents of
every chain. Each scan port is timed against the clock of the flip-flop that
it meets, with 8 ns for the tester.

The scan flip-flops' D checks and the clock gates' enable checks carry no
scan-enable condition in the kit's Liberty, so static timing would hold
functional paths between groups to the 5 ns shift steps. They capture nothing
in shift, so the shift constraints declare false paths to those pins, each
with that reason, and keep the chain paths, lockup latches and scan ports
timed. The macros' input checks are conditioned on MEN or BIST_MEN, which
``test_mode`` holds at 0, so they need no exception. The scan shift
simulation, with the functional logic toggling, shows that these paths are
false.

Shift to capture
~~~~~~~~~~~~~~~~

In the last shift cycle ``scan_clk3`` rises at 15 ns. If capture followed at
the next cycle boundary, group 3 would have 5 ns and ``scan_en`` would have
to fall at every flip-flop in that gap, which no timing mode covers.
Therefore one cycle of 20 ns in which no scan clock rises lies between the
last shift edge and the capture edge, and ``scan_en`` changes in it:

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 14 14 28

   * - cycle
     - ``scan_clk0``
     - ``scan_clk1``
     - ``scan_clk2``
     - ``scan_clk3``
     - ``scan_en``
   * - last shift
     - 0 ns
     - 5 ns
     - 10 ns
     - 15 ns
     - 1
   * - pause
     - no edge
     - no edge
     - no edge
     - no edge
     - falls
   * - capture
     - 0 ns
     - 0 ns
     - 0 ns
     - 0 ns
     - 0

The tester changes ``scan_en`` at most 8 ns into the pause, and the capture
edge follows 20 ns after the pause begins. With 0.6 ns of setup uncertainty
and up to 0.8 ns of scan-enable setup at a scan flip-flop (slow corner), the
``scan_en`` tree may take at most 10.5 ns from its port to the last scan
flip-flop or clock gate. The change comes 5 ns or more after the last shift
edge, so its fall needs no minimum delay. ``scan_en`` rises again 4 to 8 ns
after the capture edge. The rise must not reach a flip-flop's SE pin before
that flip-flop's own capture edge and hold. On the layout of run route-07
these take at most 1.02 ns at the fast corner and 2.13 ns at the slow corner,
against an earliest ``scan_en`` arrival of 0.23 and 0.62 ns, so the rise
needs 0.79 and 1.51 ns. A rise after 8 ns would let the tree's 10.5 ns pass
the first unload edge. The chain definition file for the
SoC's test team lists each chain's clock, length, order and lockup latches,
and states this pause.

Floorplan
---------

The block is a rectangle near 1.6:1 at 52% utilization. The macro field sets
its width and the bands and channels set its height.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - region
     - content
   * - west band, 300 um
     - the five ports, north to south ``cpu_``, ``adas_``, ``saf_``,
       ``cam_``, ``disp_``, beside their pins
   * - macro field
     - three bands of two macro rows, each row two 256x32 and then the
       256x16 (write rows) or a free slot (read rows)
   * - east band, 380 um
     - arbiter, sequencer, write select, read fanout, DFI registers and the
       safety buffers, above the keep-out
   * - north band, 120 um
     - register bank, BIST controller, clock muxes, reset synchronizers,
       test ports
   * - southeast keep-out
     - a square a tenth of the die width on a side, no cells and no wires
       on any layer

.. list-table::
   :header-rows: 1
   :widths: 20 30 20 30

   * - band, north to south
     - upper row, pins facing down
     - channel
     - lower row, pins facing up
   * - CPU
     - ``u_wbuf_cpu``
     - 160 um
     - ``u_rbuf_cpu``
   * - ADAS
     - ``u_wbuf_adas``
     - 220 um
     - ``u_rbuf_adas``
   * - camera and display
     - ``u_wbuf_cam``
     - 160 um
     - ``u_rbuf_disp``

The macros (RM_IHPSG13_2P_256x32_c2_bm_bist, 702.83 x 136.97 um, and
RM_IHPSG13_2P_256x16_c2_bm_bist, 419.95 x 136.97 um) keep their pins on one
edge and block Metal1 to Metal4, so each pair of rows faces a shared channel,
which holds the band's capture, staging and BIST compare logic and carries
its write data east and read data west on Metal3 and Metal5. The write select
and the read fanout reach each band through a register at the channel's east
mouth. North-south wiring runs in the west and east bands and in the column
gaps. Halos are 5 um. The ADAS channel is the tallest because the safety
port's data also crosses the field there, between its port in the west band
and its buffers in the east band.

Width. A write row is 2 x 702.83 + 419.95 = 1,825.6 um of macros. Its two
column gaps are at least 30 um, and are widened to 32.2 um so that the field
is 1,890 um, exactly 25 pitches of the TopMetal1 straps (75.6 um). A strap
then runs along each edge of the field. Beside the macro rows it lies over
the halo, where the rows are cut and no rail lies under it, so the upright
tracks beside the rows, which carry the read fanout and the write select
between the channel mouths, keep all their tracks there. In the channels and
the bands the rows run on under the strap and its via stacks take its 8 um
of Metal2 to Metal4 as elsewhere. The core is 300 + 1,890 + 380 = 2,570 um
wide.

Height. The bands take 136.97 + 160 + 136.97 = 433.9 um (CPU, camera and
display) and 493.9 um (ADAS), with 8 um between neighbouring bands, and the
north band 120 um, 1,497.8 um in all from the core's north edge. Each macro
row is moved down onto the 3.78 um row grid, so the lowest row starts
107.2 um above the core's south edge (117.18 um in die coordinates). The
southern channel opens into the east band at any height, since the keep-out
begins 131 um east of the field, and its lower edge with the halo
(259.2 um above the die's south edge) also clears the keep-out's top
(259 um). The core is 1,606 um tall.

.. list-table:: Outline
   :header-rows: 1
   :widths: 40 60

   * - item
     - value
   * - core
     - 2,570 x 1,606 um (2,569.9 x 1,602.7 um of rows), 4.13 mm2, 1.60:1
   * - die
     - 2,590 x 1,626 um
   * - macros
     - 12 x 96,267 + 3 x 57,521 um2 = 1.33 mm2
   * - keep-out
     - 259 x 259 um at the southeast corner

The outline was set at RTL freeze (the RTL of commit db9e8e2) from the cell
area of a full run after clock tree synthesis and hold repair, since those
add cells after placement: 802,300 um2 in run route-02, for 51.6% of the
core area with the macros, where 2,560 x 1,600 um would give exactly 52.0%
at 1.6:1. Utilization is counted over the core area (4,127,420 um2)
throughout. The core
built is within 0.8% of that outline and is kept. The final layout's cell
area and utilization are given in the README's table of results, with the
run that measured them.

Placement regions
~~~~~~~~~~~~~~~~~

Each unit is placed in the region of the table above. Without regions, the
placer spread the mouth registers, the write select and the safety buffers
across the field, between the channels that feed them and the DFI pins, and
their buses crossed the column gaps north and south (run route-03 gives the
figures). The regions are set after the macros are placed and steer global
placement only. They are removed after it, so that clock tree, repair and
hold buffers can go anywhere.

.. list-table::
   :header-rows: 1
   :widths: 25 40 35

   * - region
     - extent
     - instances
   * - ``port_cpu`` to ``port_disp``
     - the west band, split north to south in the order of the pins, each
       port's share of the height in proportion to its cell area
     - ``u_port_*`` but the safety port's crossing registers, which spread
       along their way east
   * - ``mouth_cpu``, ``mouth_adas``, ``mouth_cam``
     - the east 150 um of each channel
     - the mouth registers of the write select and the read fanout of the
       band's clients
   * - ``north_band``
     - from the halo above the highest row to the core's north edge, and
       from the west band to the core's east edge
     - ``u_regs``, ``u_bist``, clock muxes, reset synchronizers
   * - ``east_band``
     - from the halo east of the field to the core's east edge, and from
       the keep-out's top to the north band
     - ``u_arbiter``, ``u_sequencer``, ``u_write_select``,
       ``u_read_fanout``, ``u_flop_buffer``

The regions abut and do not overlap, and each is one box, because the
placer bounds a region of several boxes by its outline.

The placer closes a region to every cell outside its group, so the cells
without a unit's name (synthesis names them by number) and the port buffers
join the group of the cells that they share nets with, over nets of at most
16 pins, and the port buffers are put on in the floorplan step for that
reason. Three rules settle a cell that several groups claim. A cell that a
port claims stays with that port, because a path from the port's pins has
only what the 2.9 ns input budget leaves of the cycle. A cell that a mouth
and another region claim goes to the east band, with the write select and
the read fanout that it joins to the band. Otherwise the group with the most
nets wins. Registers of units without a region (the channel logic, with the
capture registers at the macro pins) join no group and follow their macro
pins. Run route-07 gives the cases behind the first and the last rule, and
run route-04 the second. The read rows' free slots and the space below the
field are left to cells of no region.

Pins. The client ports are on the west edge on Metal3, the DFI on the east
edge above the keep-out on Metal3, and APB, ``clk``, ``rst_n`` and the test
ports on the north edge on Metal2.

Tie cells. Each constant pin is driven by a tie cell (``sg13g2_tiehi`` or
``sg13g2_tielo``), never by a rail. A tie drives at most 8 pins, the
library's fanout limit, which the sign-off's electrical check also applies to
tie nets, and only pins of one level and one placement group. On the placed
layout every pin lies within 40 um of its tie (Manhattan, from the pin to the
tie's centre). The figure comes from the macros' pin edges, where most
constant pins are. Each data bit there has two high pins (``A_BM``,
``A_BIST_BM``) and four low pins (``B_DIN``, ``B_BIST_DIN``, ``B_BIST_BM``,
``B_BM``) at a pitch of 17.68 um, and the first row outside the 5 um halo has
its centre 8.7 um (read rows) or 9.6 um (write rows) from the pin line. A tie
in that row reaches the six high pins of three bits within 28.0 um and the
eight low pins of two bits within 22.7 um, while eight high pins would take
36.8 um. Ties are therefore shared after global placement within 30 um, and
the other 10 um, between two and three row pitches, is left for detailed
placement, which moved 9 in 10 tied pins of release 1.0 by 10.6 um or less. A
pin that detailed placement leaves farther away gets a tie of its own. At
40 um a tie net is a short local wire, which cannot reach across a channel
(160 um at least) to the facing row and adds little metal to the antenna area
of its gates. Run ties-01 placed 1,612 tie cells (11,699 um2) for 10,503
constant pins and outputs, where release 1.0 placed 3,860 (28,014 um2). Its
tie nets hold 99.5 mm of wire on Metal2 and Metal3, the longest 114 um.

Reset tree placement
~~~~~~~~~~~~~~~~~~~~

The reset trees of section `Resets`_ are built in the placement step, after
global placement has placed the registers and the placement regions are
removed, and before the placement's repair, in the same step as the scan
chains (``flow/reset_tree.tcl``, sourced at the end of the stitching script).
Earlier there are no places to group the loads by. Later, the repair would
first have buffered each reset net for its fanout and crosstalk in its own
way: in release 1.0 the placement's repair put 544 buffers on the core reset,
up to 45 of them between the multiplexer and a register. The buffers that
synthesis left on the reset nets (210 on the core reset and 27 on the APB
reset in run reset-01) are taken out before the tree is built.

Each buffer is put at the mean place of its group, each repeater on its
straight line, and the root beside its multiplexer in the north band. A place
inside a macro row's blockage, with its halo, or inside the keep-out is moved
to the nearest edge of that box, within the core, and the detailed placement
legalizes the buffers with every other cell. In reset-01 it moved them by
10 um at the median and 149 um at most, where a group's mean place fell among
full rows. The buffers join no region.

The same stage gives every tree net above the leaves the routing layers
Metal4 and Metal5 (section `Reset trees`_ gives the reason), which both
routers keep to but for the ways into pins. In reset-02 global route put
2 of the 51 such nets off those layers, for 0.6 and 1.9 um, the detailed
routing none, and global route overflow was 1 track, against 10 with the
trees on every layer.

The trees' nets and buffers are marked dont_touch, so that the placement's
repair, the clock tree stage's timing repair and the global route's repair and
power recovery neither buffer, resize nor remove them. The ECO pads only hold
ends within 10 ps (50 ps at an output port) and resizes only drivers loaded past 90% of their
capacitance limit, which would keep a tree's shape. In reset-01 it changed no
tree cell, and the removal slack at the reset pins was 0.532 ns or more. The
stage stops if a tree would have more than 8 levels. The floorplan check
fails a placement or a final layout in which a pin of either tree is more
than 8 buffers from the multiplexer or a driver in a tree has more than 8
loads. The ports' own nets to the synchronizers are outside the trees and
are left to the repair (``apb_presetn`` reaches its synchronizer through 10
buffers in reset-01, as in release 1.0).

Spare cells
~~~~~~~~~~~

The base layers hold spare cells, so that a change of function found after
they are committed can be made in the metal layers alone. The spares stand
in 31 clusters over every standard-cell region. ``flow/spares.tcl`` creates
them after the power grid and before global placement, in the placement step
that places nothing else once every pin is placed, puts each cluster on the
rows nearest its place and fixes it there. Placement, the clock tree,
routing, timing, IR and the sign-off of the base therefore include them.

Expected change. The spares are sized for the change that this block can
expect anywhere: a few registers with a clock gate of their own, a select,
a buffer for a long ECO net, and a few dozen gates of logic, of the kind and
size of a clamp on a register field, as ``CLIENT0.RATE`` is clamped. Every
register must have, in free spares within ``SPARE_ECO_DISTANCE`` of it, the
cells below. The 24 logic gates are any of the nine functions of the mix
other than the mux2 and the buffer.

.. list-table:: Expected change, in reach of every register
   :header-rows: 1
   :widths: 30 15 55

   * - spares
     - count
     - use
   * - ``sdfrbpq``
     - 3
     - a new register group
   * - ``slgcp``
     - 1
     - its clock gate
   * - ``mux2``
     - 1
     - a load enable or a select
   * - ``buf``
     - 1
     - a long ECO net, or a fanout above 8
   * - logic gates
     - 24
     - the group's conditions, or a clamp's comparison (about 12 gates)

The register bank must take two clamps on 16-bit fields, one after the
other. A clamp takes an AND2 on each bit of the field and one in its
comparison, 17 in all, with about 10 other gates and two buffers, since the
comparison's output then drives 16 inputs. So 34 AND2s must lie within
``SPARE_ECO_DISTANCE`` of each register of the bank's fields
(``refresh_interval``, ``init_wait``, ``ctrl`` and each client's
``rate_value`` and ``burst_value`` in ``u_regs.u_apb``), and after the first
clamp, 17 free ones.

The plan meets the AND2s of the second clamp but not its whole comparison.
After the REFRESH clamp, a clamp of the same form on ``init_wait`` found its
first two NOR3s and stopped at the third, the nearest free one 484.7 um from
its pins (run spares-02). The register bank's cluster would need 2 NOR3s,
2 NOR2s, an OR2, an O21AI, an A21OI, an inverter and a buffer more. With
them both clamps fit, but the two layouts built with that cluster in
spares-02 took 2,068 and 2,145 hold buffers, against 1,546 in the kept one,
and ended above the cell area goal of 772,800 um2, so it was not kept. A
second clamp of that form is therefore a shortfall of this base.

Mix. Clusters are of three kinds. A full cluster holds the expected change.
A light cluster holds two NAND2s, two NOR2s and two diodes, and stands
between full ones, where it keeps the register distance below. The
register bank's cluster holds the flip-flops, clock gate and mux2 of the
expected change, the 34 AND2s of two clamps, 13 other gates, among them the
comparison of one clamp, and three buffers. The flip-flops are the kit's
scan flip-flop with reset, as every register of the block, and the clock
gate is the one the block uses, with its test enable.

.. list-table:: Cells of a cluster
   :header-rows: 1
   :widths: 12 22 8 8 10 40

   * - function
     - cell
     - full
     - light
     - register bank
     - use
   * - ``sdfrbpq``
     - ``sg13g2_sdfrbpq_1``
     - 3
     -
     - 3
     - a new register with reset
   * - ``slgcp``
     - ``sg13g2_slgcp_1``
     - 1
     -
     - 1
     - the clock gate of a new register group
   * - ``mux2``
     - ``sg13g2_mux2_1``
     - 1
     -
     - 1
     - a load enable or a select
   * - ``a21oi``, ``o21ai``
     - ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``
     - 2 each
     -
     - 1 each
     - a term of a condition
   * - ``nand3``, ``nor3``
     - ``sg13g2_nand3_1``, ``sg13g2_nor3_1``
     - 2 each
     -
     - 1, 4
     - decodes and comparisons
   * - ``nand2``, ``nor2``
     - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``
     - 5 each
     - 2 each
     - 2 each
     - any logic
   * - ``and2``
     - ``sg13g2_and2_1``
     - 3
     -
     - 34
     - a clamp or a mask, one per bit
   * - ``or2``
     - ``sg13g2_or2_1``
     - 2
     -
     - 1
     - any logic
   * - ``inv``
     - ``sg13g2_inv_1``
     - 1
     -
     - 1
     - any logic
   * - ``buf``
     - ``sg13g2_buf_2``
     - 1
     -
     - 3
     - a long ECO net, or a fanout above 8
   * - ``diode``
     - ``sg13g2_antennanp``
     - 2
     - 2
     - 2
     - the antenna rule on an ECO net
   * - ``tielo``
     - ``sg13g2_tielo``
     - 10
     - 1
     - 16
     - the ties of the cluster's inputs

A full cluster holds 42 cells (528.0 um2) on three rows 53 um wide, a light
one 7 cells (47.2 um2) on one row 13 um wide, and the register bank's 73
cells (809.2 um2) on three rows 74 um wide.

Distribution. Each region gets its clusters on its centre line, the line of
its longer side, at the fractions of its length in the table below. Full
clusters stand so that every point of a region lies within 420 um of one,
the ECO distance less 30 um for the width of a cluster and the offset of a
spare within it. Light clusters fill the gaps that this leaves in the
register distance. The regions are found from the placed macro rows, the
core and the keep-out, as the placement regions are.

.. list-table:: Clusters by region
   :header-rows: 1
   :widths: 24 18 22 20 16

   * - region
     - extent
     - clusters
     - places along the centre line
     - farthest point from a full cluster
   * - west band
     - 295 x 1,606 um
     - 4 full
     - 0.13, 0.375, 0.625, 0.8675
     - 213 + 147.5 = 360.5 um
   * - north band, from the west band's edge
     - 2,275 x 117 um
     - 2 full, the register bank's, 2 light
     - light 0.125, full 0.375, light 0.525, register bank 0.675, full 0.875
     - 342.5 + 58.5 = 401.0 um
   * - east band, above the keep-out
     - 375 x 1,240 um
     - 3 full, 2 light
     - full 0.13, 0.5 and 0.87, light between
     - 229.4 + 187.5 = 416.9 um
   * - CPU and camera and display channels
     - 1,890 x 152 um
     - 3 full, 2 light each
     - full 1/6, 1/2 and 5/6, light between
     - 315.0 + 75.8 = 390.8 um
   * - ADAS channel
     - 1,890 x 208 um
     - 3 full, 2 light
     - full 1/6, 1/2 and 5/6, light between
     - 315.0 + 104.2 = 419.2 um
   * - free slot of the ADAS read row
     - 447 x 137 um
     - 1 full
     - 1/2
     - 223.5 + 68.5 = 292.0 um
   * - free slot of the display read row
     - 447 x 137 um
     - 1 light
     - 1/2
     -

The north band's full clusters leave its west 856 um out of reach. Its
registers there stand at its west end, within reach of the west band's
northern cluster. That cluster stands at 0.8675 rather than 0.875, so that it
also reaches the capture registers at the CPU channel's west end, which lie
about equally far from it and from the channel's first cluster. At 0.875 one
of them stood 350.1 um from its nearest cluster, and moving the cluster 12 um
south gives the CPU port's northern registers and those capture registers
about the same margin. The register bank's cluster stands at x 1,838 um, within
400 um of every register of the bank's fields whether they are placed
between x 1,544 and 2,020 um, as in spares-01, or between 1,828 and
2,141 um, as in spares-02. The CPU read row's slot holds no register and
gets no cluster.

The largest distance from any register to its nearest cluster
(``SPARE_REGISTER_DISTANCE``) is 350 um. The floorplan check measures it
from each scan flip-flop's centre to the centre of the nearest cluster and
fails beyond, on the CI placement and on the final layout. Run spares-02 read
341.5 um at both, from ``u_port_disp.g_read.g_prefetch[2].value[55]`` to
cluster ``west0``. The strip below the southern read row and the corner
between the field and the keep-out hold no unit's region and no register,
and get no cluster. A register placed there beyond 350 um would fail the
check.

The channels' clusters stand at least 315 um from their ends, so none is at
the ADAS channel's west end or in a channel's mouth (the east 150 um), where
global route is tightest. The bands' and the slots' clusters take the
registers of the channels' ends, and the east band's clusters stand on its
centre line, more than 170 um east of the field's edge, where the write
select's buses turn north.

An ECO may take a spare up to 450 um from the centre of the pins that its
new gate joins (``SPARE_ECO_DISTANCE``). That is the register distance and
100 um more, so that a register's nearest cluster stays in reach of a gate
whose pins spread up to 100 um around the register. It also keeps the new
nets short for the x1 spares: a gate at 450 um has at most about 900 um of
new net on its output, 156 fF at the 0.173 fF/um of the placement's wire
estimate, half the 0.3 pF limit of the x1 cells, and a longer net takes the
spare buffer.

The floorplan check counts, for every register, the free spares of each
type of the expected change within ``SPARE_ECO_DISTANCE`` of its centre,
measured to each spare's centre, writes the counts of every register to
``spare_reach.tsv`` and names each register that is short of the table with
what it lacks. On the base it fails when any register is short. Each
engineering change takes spares, so after one (``--allow-used-spares``) a
register may be left short of the whole change: the check then passes and
names those registers, which the README lists as open, since a later change
near them must take spares from farther away or a new base. It counts the
AND2s within reach of the bank's fields in the same way and fails below 34,
or below 17 free ones after an ECO. Run spares-02 read the figures below on
the base, and after the REFRESH clamp's 29 gates were put on their spares,
28 of them in ``north3``, no register was short (run handoff-02).

.. list-table:: Fewest free spares in reach of a register
   :header-rows: 1
   :widths: 40 20 20 20

   * - spares
     - expected
     - base
     - after the REFRESH clamp
   * - ``sdfrbpq``
     - 3
     - 3
     - 3
   * - ``slgcp``, ``mux2``, ``buf``
     - 1 each
     - 1 each
     - 1 each
   * - logic gates
     - 24
     - 24
     - 24
   * - AND2s, register bank's fields
     - 34, or 17 after an ECO
     - 34
     - 17

Area. The spares take at most 1.5% of release 1.1's cell area (759,727 um2),
11,400 um2, ties and diodes included. The 19 full clusters, the register
bank's and the 11 light ones take 19 x 528.0 + 809.2 + 11 x 47.2 =
11,360.0 um2 (1.495%) in 948 cells, 731 spares and 217 ties. The budget does
not allow a full cluster at every place of the register distance, so light
clusters take those between full ones.

Connections. Every input of a spare is on a ``sg13g2_tielo`` of its own
cluster, within the tie rule of section Floorplan: 8 pins at most, one level
and no placement group, the farthest cell 17.5 um from its tie in spares-02.
The outputs and the diodes' pins are open. One level serves every pin. Each
spare flip-flop has ``RESET_B`` low, so it is held in reset and its ``Q`` is 0
from the start of a four-state simulation, and ``CLK``, ``D``, ``SCD`` and
``SCE`` low as well. The clock gate has ``CLK``, ``GATE`` and ``SCE`` low, so
``GCLK`` is low. No spare switches or loads a clock tree or the ``scan_en``
tree. The spare flip-flops belong to no clock group and no chain: the
stitching leaves out every cell named ``spare_*``, and the timing flags their
clock pins as unclocked, which the placement check accepts for them alone.

.. list-table:: Names
   :header-rows: 1
   :widths: 45 55

   * - name
     - cell
   * - ``spare_<cluster>_<function>_<n>``
     - a spare gate or flip-flop, with the function of the table above
   * - ``spare_<cluster>_diode_<n>``
     - a spare diode
   * - ``spare_<cluster>_tielo_<n>``
     - a tie of the cluster, whose net is ``spare_<cluster>_tielo_<n>_net``
   * - clusters ``west0`` to ``west3``, ``north0`` to ``north4``,
       ``east0`` to ``east4``, ``cpu0`` to ``cpu4``, ``adas0`` to
       ``adas4``, ``cam0`` to ``cam4``, ``adasslot``, ``camslot``
     - numbered from west to east, or from south to north in the west and
       east bands. ``north3`` is the register bank's cluster, and
       ``north0``, ``north2``, ``east1``, ``east3``, the channels' ``1``
       and ``3`` and ``camslot`` are light

The spares are placed FIRM, the database's fixed state, which DEF writes as
FIXED: global and detailed placement, the legalizing after the tree and the
repairs, and the ECO, which locks and frees only placed cells, leave them
where they are. The gates, diodes, ties and tie nets are marked dont_touch,
so that no repair removes, resizes, buffers or ties them anew. The
flip-flops and clock gates are left free of it, since the clock tree builder
stops on a dont_touch register. No step removes or sizes them, since no
timing path reaches them. Run spares-02 counted 948 spares in the placement,
after the clock tree, in the routed layout and after the ECO. The floorplan
check fails a base in which a spare is unplaced or not fixed, has an input off
its cluster's ties or an output on a net, stands on a chain, or has its clock
pin on a clock net. For the layout after an ECO its option
``--allow-used-spares`` allows spares in use, and holds the others to the
same rules.

Antennas. A net that an ECO routes into a spare gate meets the antenna rule
by its routing where the router can change layer near the gate. Otherwise
it takes one of its cluster's two spare diodes, which stand within the
cluster's 74 um at most and need no new cell.

The hand-off view ``aisne_dmc_spares.txt`` (``make hand-off-views``) lists each
spare of the final layout with its cell, place, whether it is free or used,
and the units of the registers nearest its cluster.

Power grid
~~~~~~~~~~

Signals use Metal1 to Metal5. The grid has Metal1 rails along the rows,
joined by via stacks straight to TopMetal1 straps, and Metal5 stripes across
the macros' Metal4 supply pins (VDDARRAY joined to VDD), which the TopMetal1
straps cross. The plan also had Metal5 stripes over the standard-cell rows,
but with them in the core grid the grid generator left the rails' via stacks
to TopMetal1 unbuilt (PDN-0179), so the rows are fed from TopMetal1 alone.
A stack between a rail and a strap has six cuts a level (2.34 um), so that
the Metal2 and Metal4 tracks of the strap's column stay open to the buses
beside the ADAS write row (run route-04 gives the figures). The straps along
the field's west and east edges stand over the halo, but every channel's rails
pass under them, so within the field's height they take no stack, which would
close the tracks where the buses enter the channels (run route-07). The
channels' rails are fed by the other straps. Run signoff-06 read the static
drop on this grid as 0.84% of the supply at the workload's load, against
0.72% in signoff-05 with stacks under the edge straps and 0.56% in signoff-04
with stacks as wide as the strap. The rows stop at the
keep-out and the straps above it end at its top edge, so no cell, wire or
supply shape enters it, which the floorplan check measures on the final
layout. Each rail has six pins on
TopMetal1, three at the north edge and three at the south edge, at the
straps nearest a sixth, a half and five sixths of the width. TopMetal2 is
left to the chip.

The static IR drop limit is 2% of the supply at 1.25 times the higher of two
loads, full traffic on all five ports (the workload run's activity) and shift
at 50% toggle on the staggered clocks. It is checked as 1.6% at the measured
load, 17.3 mV at 1.08 V. The drop was estimated at about 8 mV before layout
(estimate). In a chip hierarchy this share covers the block alone.

Decoupling cells (``sg13g2_decap_8`` and ``sg13g2_decap_4``) fill part of the
free row space. They are placed after global routing and before detailed
routing, which routes clean beside them, and are locked so that the ECO keeps
them. Room is kept free for the ECO's delay cells and resized drivers: a 20 um
square around each register with less than 0.15 ns of hold slack at the fast
corner at that point, a 15 um strip along each macro's pin edge, and 40% of
every other gap. The layout of run route-07 holds 65,969 ``sg13g2_decap_8``
and 4,290 ``sg13g2_decap_4`` cells, 2.42 nF between VDD and VSS, from 35.5 fF
and 17.9 fF a cell as the kit's typical transistor models give them at 1.2 V
(run route-06 gives the method).

Derivative B
------------

Derivative B is this block for a second SoC whose memory channel slot is
near 1.25:1. It has the function of the level ``aisne_dmc`` exactly, the RTL
of ``rtl/`` at ``QUEUE_DEPTH`` 8. Its clocks, modes, port budgets, pin edges, layers,
supply taps, scan and spare-cell plan are those of this specification, and
its keep-out is the same 259 x 259 um square, since the second SoC places
the same process monitor there. It is laid out from its own floorplan
(``flow/config_b.mk``, which includes ``flow/config.mk``) in a build folder
of its own, as the level ``aisne_dmc_b`` with the top module ``aisne_dmc``.
``make signoff`` builds and signs off both levels from one checkout.

Outline
~~~~~~~

The outline holds release 1.3's cell area of 771,389 um2 (spare cells
included) and the macros' 1,327,761 um2 at 52% of a 1.25:1 core with 10 um
to the die edge. The core is 2,246 x 1,797 um, 4,036,062 um2.

.. list-table:: Outline of derivative B
   :header-rows: 1
   :widths: 40 30 30

   * - item
     - derivative B
     - release 1.3
   * - core
     - 2,246 x 1,797 um, 4,036,062 um2, 1.250:1
     - 2,570 x 1,606 um, 4,127,420 um2, 1.600:1
   * - die
     - 2,266 x 1,817 um, 4,117,322 um2
     - 2,590 x 1,626 um
   * - rows
     - 475 rows of 3.78 um from 11.34 um
     - 424 rows
   * - utilization at release 1.3's cell area
     - 52.0%
     - 50.9%
   * - keep-out
     - 259 x 259 um at the southeast corner
     - the same

The floorplan check holds the core to 1.25:1 within 2% (0.025) and the
utilization, cells and macros over the core, to 52% within one point.

Macro field
~~~~~~~~~~~

Release 1.3's field does not fit. Its write rows hold two 256x32 and the
256x16 of enables, 1,825.6 um of macros and 1,890 um with their column gaps,
and with its 300 um west band and 380 um east band it is 2,570 um wide,
against a core of 2,246 um. The derivative therefore keeps two 256x32 in
every row, the pair of each buffer, and puts the three 256x16 enable macros
into a seventh row of their own at the south edge of the field, with their
pins down into a channel along the core's south edge.

A pair row is 2 x 702.83 um of macros and one column gap of at least 30 um,
widened to 30.74 um so that the field is 1,436.4 um, 19 pitches of the
TopMetal1 straps (75.6 um), with a strap along each edge of the field as in
release 1.3. Snapped to the site grid the gap is 30.61 um and the pair rows
end at x 1,813.96 um. The west band is 367 um and the east band the
remaining 442.6 um to the core's east edge. With that split the straps
nearest the two core edges stand 64.6 um inside them. With a west band of
340 um the last strap stood 16 um from the core's east edge, and its rail
stacks closed the upright tracks on which the DFI pins' wires turn, so
global route ran over along that edge (run floorplan-b01). The north band
stays 120 um.

.. list-table:: Macro rows of derivative B, north to south (die coordinates)
   :header-rows: 1
   :widths: 26 22 12 14 26

   * - row
     - macros, west to east
     - pins
     - bottom
     - below it
   * - CPU write
     - ``u_wbuf_cpu`` low, high
     - down
     - 1,549.80 um
     - CPU channel, 154.1 um
   * - CPU read
     - ``u_rbuf_cpu`` low, high
     - up
     - 1,258.74 um
     - 6.7 um back to back
   * - ADAS write
     - ``u_wbuf_adas`` low, high
     - down
     - 1,115.10 um
     - ADAS channel, 218.4 um
   * - ADAS read
     - ``u_rbuf_adas`` low, high
     - up
     - 759.78 um
     - 6.7 um back to back
   * - camera write
     - ``u_wbuf_cam`` low, high
     - down
     - 616.14 um
     - camera and display channel, 154.1 um
   * - display read
     - ``u_rbuf_disp`` low, high
     - up
     - 325.08 um
     - 21.8 um back to back, blocked to cells
   * - enables
     - the 256x16 of ``u_wbuf_cam``, ``u_wbuf_adas``, ``u_wbuf_cpu``
     - down
     - 166.32 um
     - enable channel, 156.3 um, to the core's south edge

Each pair row starts at x 377.28 um with its column gap at 1,080.11 to
1,110.72 um. The enable row spreads its three macros over the field's width,
at x 377.28, 885.60 and 1,393.92 um, with two gaps of 88.4 um. Halos are 5 um and join each row into one
placement blockage, gaps included. The ADAS channel stays the tallest,
since the safety port's data crosses the field in it as in release 1.3.

The enable row and the display row stand 21.8 um apart, not 6.7 um. Nets
that join the enable channel to the field above it leave through the enable
row's gaps and turn along that back gap to the display row's column gap and
the field's edges. With 6.7 um, global route ran 10 tracks over there (run
floorplan-b01). The gap is blocked to cells, since a cell in it could reach
its nets only along it.

Each buffer's capture, staging and BIST compare logic stands beside its
own macros. The pair's lies in its band's channel, as in release 1.3. The
enable macro's capture registers, its BIST compare and its intake bits
(``a_data[71:64]``) lie in the enable channel, at its pins, so the path from
DOUT (5.3 ns clock-to-output at the slow corner) to its capture register is
as short as at any other macro. What the enable macro shares with its pair
(port A and B addresses and controls, the BIST address and data, and the
clocks of the intake gate and both capture gates) crosses the field between
the two rows through the column gaps and along the bands.

The enable macros stand west to east in the order camera, ADAS, CPU, so
that the enable macro of the band farthest north lies nearest the east
band. Write data and enables flow west to east once: from the port's
intake register in the west band into port A, and from the capture
register through the band mouth, the write select and the DFI register to
the east edge. North to south the enables of the CPU and ADAS buffers cross
the field twice, down from the port to the enable channel and up from
their capture registers to their band's mouth, about 4.4 mm from port to
mouth for the CPU against about 2 mm in release 1.3. Each leg runs from one
register to the next with the whole cycle, and is accepted for that reason.
The capture-to-mouth paths are up to about 1.7 mm between centres.

.. list-table:: Longest nets of the plan, between the centres of their ends (Manhattan)
   :header-rows: 1
   :widths: 40 30 30

   * - net
     - derivative B
     - release 1.3
   * - a write buffer's shared nets, pair to enable macro (CPU)
     - about 1,890 um, 1,380 of them north to south
     - about 1,400 um, along the write row
   * - BIST controller in the north band to the southmost macro pins
     - about 1,650 um (to the enable channel)
     - about 1,350 um (to the camera and display channel)
   * - the CPU port's enables to the CPU enable macro's A_DIN
     - about 2,900 um, 1,460 of them north to south
     - about 1,900 um, along the CPU channel
   * - the CPU enable macro's capture register to the CPU mouth
     - about 1,600 um
     - about 400 um
   * - a client port to the DFI registers
     - about 2,000 um
     - about 2,400 um

Regions and pins
~~~~~~~~~~~~~~~~

The placement regions are those of section `Placement regions`_, set from
the macro rows as placed, and two more. The ports fill the west band from
the core's north edge to its south edge in the order of their pins. The
mouths are the east 150 um of the three band channels. The north band runs
from the halo above the CPU write row to the core's north edge. The east
band runs from the field's east halo to the core's east edge and from the
keep-out's top to the north band, 437.6 x 1,428 um, and holds the same
units as in release 1.3, the safety buffers among them, at 32% of its area
before the clock tree, where release 1.3's held 44%.

The enable channel is a region of its own, below the enable row and as
wide as it, and holds the enable macros' capture registers, their BIST
compare and the intake bits ``a_data[71:64]`` alone. The camera and display
channel west of its mouth is a region for ``u_wbuf_cam`` and
``u_rbuf_disp``. Without them the enable channel, the only open way along
the south edge and next to the display port, drew the display buffer's
capture registers away from their DOUT pins on the other side of two macro
rows, and a DOUT path then missed setup (run floorplan-b01). A region closes
its area to every cell outside its group, so the two buffers that face the
camera and display channel share one. The space east of the enable row
beside the keep-out joins no region.

The pins keep their edges and their order. The client ports spread over the
west edge from 20 um above the core's south edge to 20 um below its north
edge, the DFI pins over the east edge from 20 um above the keep-out to
20 um below the core's north edge, and APB, clock, reset and test over the
middle three fifths of the north edge, as in section `Floorplan`_.

Grid and taps
~~~~~~~~~~~~~

The grid is that of section `Power grid`_: Metal1 rails, TopMetal1 straps
8 um wide at a pitch of 75.6 um between VDD and VSS, with one strap along
each edge of the field, and Metal5 stripes over the macros. Each rail has
three TopMetal1 pins at the north edge and three at the south edge, on the
straps nearest a sixth, a half and five sixths of the die's width: VDD at
x 452.9, 1,057.7 and 1,813.7 um and VSS at x 377.3, 1,133.3 and 1,889.3 um.
The VSS pin nearest a sixth is the strap along the field's west edge, which
has no rail stacks within the field's height, so VSS reaches the west band
and the channels through its other straps.
The straps east of the keep-out's west edge end at its top. The die is
191 um taller than release 1.3's, so a rail's farthest point lies 909 um
from its taps against 813 um. The static drop of a grid fed at both ends
grows about with the square of that distance, 1.25 times, which would take
release 1.3's 0.60% at full traffic and 1.02% in shift to about 0.75% and
1.28% (estimate), within the 1.6% of section `Power grid`_. Run release-1.6 measured 0.72% at
full traffic and 0.92% in shift on the routed layout.

Clock groups, resets and spares
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The shift clock groups are those of section `Scan`_, unit by unit, so their
flip-flop counts and chains are release 1.3's. Group 0's tree also reaches
the enable channel, for the CPU and ADAS enable macros and their capture
registers, and group 3's for the camera's. The scan clocks' port buffers
are of size 4, since they drive their multiplexers over about 180 um. The reset trees are built by
location from the placed registers as in section `Reset tree placement`_.

The spare clusters keep release 1.3's contents and count, 19 full clusters,
11 light ones and the register bank's, 948 cells and 11,360 um2, since the
budget of section `Spare cells`_ (11,400 um2) leaves no room for more.
Placed along the regions' centre lines, as in release 1.3, they left 230
registers without the expected change within 450 um, since the taller west
band, the wider east band and the enable channel are farther from a centre
line. Each cluster is therefore given its own centre in
``flow/config_b.mk``. ``scripts/spare_plan.py`` moved them, from the
registers of two placements of this floorplan, until every register had a
full cluster within 419.5 um with the cluster's half extent (27 um) and
some cluster within 326.4 um, and the floorplan check on the placement that
followed read 329.9 um to the nearest cluster and no register short of the
expected change. The register bank's cluster stands at the middle of the
bank's field registers.

The rule of section `Spare cells`_ that keeps channel clusters 315 um from
the channels' ends and east band clusters 170 um east of the field is not
kept. With it, the search found no placement of these clusters that gives
every register the expected change within 450 um and a cluster within
350 um (Aisne-DMC design review, item 59), and the reach and the budget are targets
where the rule serves routing. Global route ends with no overflow at those
places.

.. list-table:: Spare cluster centres of derivative B (um)
   :header-rows: 1
   :widths: 20 80

   * - kind
     - centres, x y
   * - full
     - 90 261, 107 1103, 133 1636, 277 663, 298 1386, 379 137, 601 944,
       738 1725, 761 493, 1145 147, 1194 1068, 1205 1414, 1464 594, 1771
       1447, 1783 149, 1838 955, 2082 1661, 2181 527, 2200 1222
   * - light
     - 147 655, 512 1723, 826 1053, 830 1489, 943 119, 974 491, 1061
       1725, 1591 990, 1904 1743, 1913 405, 2009 844
   * - register bank
     - 1420 1750

The enable channel's registers take their clocks from copies of their
write buffer's intake and capture gates, made before the clock tree and
placed among them (``flow/pre_cts.tcl``), nine in all. Each copy has the
same clock, enable and test enable as its gate, so the function is the
RTL's. Without them each gate's branch crossed the macro rows between its
band's channel and the enable channel and read up to 0.35 ns of slew at
the slow corner on the routed layout, and with them the worst clock pin
read 0.178 ns (runs route-b01 and area-b01).

Engineering changes
-------------------

A change of function after the base layers are committed is made on the
base's final layout with the spare cells alone. It changes signal wires and
vias and nothing else: no cell is added, removed, moved or resized, and the
outline, ports, pin shapes, clock tree and power grid stay as in the base.

Releases 1.2 and 1.3 were made in this way on the base of run base-01. Their
patches, gate descriptions and checksums stay in ``eco/``, and the revision
scripts in ``flow/`` (``spare_eco.tcl`` and the scripts that it sources), but
the make targets named below run them only at commit 9d621ed. Release 1.5 is
laid out afresh from its RTL with every spare free, and the checksum of its
final layout, ``eco/aisne_dmc_layout.sha256``, is the base of a later change
of this kind, which would bring the targets back with it.

.. list-table:: Layers in an engineering change
   :header-rows: 1
   :widths: 40 60

   * - layers
     - in an engineering change
   * - device layers to ``Cont``, and the cells' own shapes
     - kept, with every cell, fill included, in its place
   * - ``Metal1`` to ``Metal5``, ``Via1`` to ``Via4``
     - may change: signal wires and vias. The grid's shapes on them (the
       rails on ``Metal1``, the SRAM straps on ``Metal5`` and their vias)
       are kept
   * - ``TopVia1``, ``TopMetal1``
     - kept: the power grid's straps
   * - ``TopVia2``, ``TopMetal2``
     - kept, unused (the chip's)

Wires and vias are all that a change of wiring needs, and the layers below
them hold the cells, so a change costs the metal and via masks from Metal1
to Metal5 and no others. Signals are routed on Metal2 to Metal5, and Metal1
changes only where a new Via1 lands on a cell pin, since every cell pin is on
Metal1. The grid is left as it is, so the supply pins and the static drop of
the base still hold. The release's sign-off configuration holds the change
to this with a ``[frozen]`` table whose start is the base's final layout. It
keeps the base layers (every cell in its place), the ports, the pin shapes,
the outline and the clock tree, and it names ``TopVia1``, ``TopMetal1``,
``TopVia2`` and ``TopMetal2`` as the layers whose shapes must not change. The
frozen check then reports the cells added, removed, moved and resized, which
must all be 0, and the nets rerouted. The grid's shapes on the layers that
the change may use are not held by that table, so ``make grid-check``
compares the release's supply nets, every wire and via, with the base's and
fails on any difference.

``make layout-diff`` measures which masks a change costs. It compares two
final layouts and lists each net whose pins or wiring differ, with the
layers of its changed wires and vias, and each GDS layer whose shapes
differ, by the kit's layer name, with the area of their XOR. Between the
base and release 1.2 it found 58 nets changed and a nonzero XOR on Metal2
to Metal5 and Via1 to Via4 alone. The new Via1s changed Metal1's shapes, but
their pads lie inside the cell pins, so Metal1's XOR area was 0 (run
handoff-02).

A change is made in these steps.

#. The change of the RTL, and of the testbench where a check changes, is a
   patch in ``eco/``. ``make eco-source`` applies the patches in the order
   that ``eco/series`` lists them to a copy of ``rtl/`` and ``tb/``, which stay those of the base, so that
   make still rebuilds the base. ``make eco-synth`` synthesizes the copy, and
   that netlist is the reference of the release's equivalence check.
#. The change is written at gate level as a description in ``eco/`` (format
   below), in the cell types of the spare clusters near the logic that it
   changes.
#. ``make base-check`` compares the base's final layout with the checksum
   recorded when the base was signed off (``eco/base_layout.sha256``, a
   sha256 over every cell's name, cell type, place, orientation and placement
   status, and over the ports, the signal nets with their pins and wires and
   the supply nets) and stops on any other base, a base rewired or rerouted
   on the same places included.
#. ``make spare-eco`` makes the revisions that ``SPARE_ECO_REVISIONS`` lists
   (Makefile) in their order, each on the final database of the one before
   and as a flow variant of its own (``flow/spare_eco.tcl``), and writes the
   GDS and netlist of each. Flow variant ``release_1_2`` is the REFRESH clamp
   on the base, and flow variant ``release``, the last, is release 1.3's
   change on release 1.2's layout. A revision with a recorded checksum is
   compared with it as the base is, and on another sum the stage stops before
   the next revision. ``eco/release_1_2_layout.sha256`` holds the sum of
   release 1.2's final layout. The stage then extracts the last revision and
   times every mode at each corner, and ``make grid-check`` holds its grid to
   the base's.
#. The release is signed off with ``[frozen]`` as above and the equivalence
   check against the netlist of step 1. The new nets must meet setup and
   hold in every mode at both corners, the slew and capacitance limits and
   the antenna rule, and the own checks, the scan shift among them, run on
   the release netlist.

A change that puts a spare flip-flop or clock gate to use connects its clock
pin to a clock net, which adds a sink to the clock tree that the frozen table
keeps. Such a change names those cells under the table's ``except`` with its
reason, and joins each to a leaf net that drives fewer than 8 pins, the
library's fanout limit (on the base of run spares-01, 729 of 1,354 leaf nets
drove 8). The REFRESH clamp uses none.

The ECO stage takes the gates in the order of the description. Each gate
gets the nearest free spare of its cell type, measured (Manhattan) from the
centre of the pins that the gate connects to: the base pin that names each
input net, the pins moved onto its output and the gates on its nets, at the
spares they took or, before that, at the centre of their own base pins. A
spare is free while every input is on a tie net and its output is open. If
no free spare of the type lies within ``SPARE_ECO_DISTANCE`` of that centre,
the stage stops and names the gate. Earlier gates take the nearer spares, so
a description lists its gates from the inputs to the outputs.

Each spare taken leaves its tie nets, its output gets a new net named after
the gate, and its inputs join the nets of the description. The named pins
leave their nets for the new ones. Every net whose pins changed (the tie
nets, the base nets that gain or lose a pin and the new nets) loses its
wires and is routed again, first globally and incrementally, then in
detail. The router cures an antenna violation with metal alone. A net that
still breaks the rule gets the free spare diode (``sg13g2_antennanp``)
nearest the gates that it charges and is routed again, and a violation
after that stops the stage. The router may also move wires of untouched
nets beside the new ones. The stage counts those apart from the touched
nets, checks that every cell is as in the base, and reports the spares taken
by type, the wire added and the layers of the touched nets' wiring.

A revision made on a layout that has been released keeps every wire that
its change does not touch, so that its masks hold the change alone. Its
touched nets are routed with the other wiring held
(``REVISION_WIRING_<variant>`` is ``held``). A scratch design is read from
the edited layout's DEF, every untouched net's wires and vias become special
wiring there, which the router routes around and never moves, and the
touched nets are routed on the layers that the revision names
(``REVISION_LAYERS_<variant>``). A base net that only gains pins, and
whose wiring lies on those layers, keeps its wires and gets a branch to the
new pins. A net that only loses pins, and has wiring above the revision's
top layer, keeps that wiring as a stub on the net: from each pin that it
loses, its wiring is cut back on the revision's layers, wire by wire and via
by via, up to the first via that leads above them. The wire or patch on
which that via lands stays, since a via needs its enclosure, but it no
longer reaches the pin. The stub still hangs from the rest of the net, the
wiring kept above the revision's layers is marked fixed, and the net is held
with the untouched nets while the others are routed. Where the cut wiring
would not join the net's other pins, or would still reach a lost pin, the
net is routed anew on the revision's layers, as is every other net that
loses a pin. So a revision adds no mask above its top layer only to take a
wire away. The touched nets' wiring is then built into the edited database.
The stage stops on a routing or antenna violation anywhere in the layout,
on a cell that is not as before, on kept wiring that the router moved, on a
touched net's wire outside the revision's layers, on a cut that would
change a shape above them, and on an untouched net whose wiring differs
from the layout that the revision was made on, which it checks on the final
DEF as well. The REFRESH clamp keeps the router's way in
which release 1.2 was made, so that its revision gives release 1.2's layout
exactly, with the one untouched net that the router moved there
(``apb_reset_buffer_1_14_net``).

A description is a text file of lines, with ``#`` starting a comment. Names
are unique within the file. A base net is named by a pin that it reaches in
the base, as ``INSTANCE/PIN`` with the instance name as in the netlist,
because the router's own net names (``netNNNN``) change from one layout to
the next while register and pin names do not. All base pins are read before
any change is made.

.. list-table:: Gate description
   :header-rows: 1
   :widths: 40 60

   * - line
     - meaning
   * - ``net NAME INSTANCE/PIN``
     - ``NAME`` stands for the base's net on that pin
   * - ``gate NAME CELL PIN=SOURCE ...``
     - a spare of cell type ``CELL`` whose output drives a new net
       ``NAME``. Every input pin of the cell is given once, and ``SOURCE``
       is a ``net`` or a ``gate`` name
   * - ``move INSTANCE/PIN NAME``
     - the base pin leaves its net for the output of gate ``NAME``
   * - ``tie INSTANCE/PIN low|high``
     - the base input leaves its net for the nearest tie cell of that level
       in the base's logic that drives fewer than 8 pins, within 40 um of
       the pin (the tie rule of section `Floorplan`_). The spares' own ties
       are left to their clusters

The REFRESH clamp of release 1.2 is made in this way
(``eco/refresh_clamp.gates``). Its comparison reads the D nets of the 16
``u_regs.u_apb.refresh_interval`` registers, of which bits 2, 6 and 10 carry
the inverted bit, and drives ``clamp_within`` high when the written value is
at most 1092. Two BUF2 spares split that net into two loads of 8, west and
east, and an AND2 on each D pin passes the bit, or 0 when the value is above
1092, which stores 1092 because bits 2, 6 and 10 are stored inverted. The
comparison of bits 9 to 0 ends in one O21AI and bits 15 to 10 join it
through an A21OI, so that each half fits one cluster. On spare plan 2 (run
eco-02) the two clusters nearest the register bank gave all 29 spares. On
the base of release 1.2 the register bank's cluster ``north3`` gave 28 and
the light cluster ``north2`` one NOR2, at most 284 um from the centre of
their pins (runs/release-1.2.rst).

Release 1.3's change (``eco/refresh_stop.gates``) builds a new
``refresh_near`` for the pick request alone from three spares of the full
cluster ``north4``, a NAND3, an OR2 and an A21OI, 98 to 159 um from the
centres of their pins, and moves the input of the pick request's NOR4 to
it (run eco-03). It is routed on Metal2 and Metal3 alone. Release 1.2's
clamp needed Metal4 and Metal5 for its runs of up to 450 um across the
register bank to sixteen D pins, and its touched nets hold 4,793 um of
Metal5. The three new gates stand within 200 um of the pins they join, and
the six base nets that gain a pin lie on Metal1 to Metal3 already, so one
vertical and one horizontal layer, the fewest that route any net, route the
change clean. ``_07164_``, which loses the moved pin, keeps its 115 um
Metal5 run and the via stacks at both ends as a stub, cut at the pin below
Via3. The masks of release 1.3 therefore differ from release 1.2's in Via1,
Metal2, Via2 and Metal3 alone, and Metal1's shapes change only over the same
area (an XOR of 0, run eco-04).

Reference model
---------------

``model/dmc_model.py`` steps the arbiter and sequencer cycle by cycle with
exactly the rules of `Patterns`_ and `Arbitration`_, expands each pattern to
its DFI commands and checks them against the DDR2 rules above. It applies
``RATE`` and ``REFRESH`` as the register bank stores them, clamped to
``SAF_RATE_MAX`` and 1092.
``python3 model/dmc_model.py CASE`` prints the pattern list of a traffic
case, ``--dfi`` adds the DFI commands and their check, ``--expect FILE``
writes the expected file, and ``--figures`` prints every figure of this
document that the model gives. ``python3 -m unittest discover -s model`` runs
its tests.

A case file holds ``rate C V``, ``burst C V``, ``refresh N`` and
``req C R|W ADDRHEX`` lines, with ``#`` comments, and ``C`` a client prefix
without its underscore. Every request is queued, every write atom is in its
buffer, and every client is ready for read data before the commit that sets
the case's ``RATE`` and ``BURST``. Credits are 0 until then and all start
together. The expected file has one line ``S KIND CLIENT ADDRHEX`` per
pattern, with S counted from the first pattern's S. The replay of
``tests/cases/model_case.txt`` (48 patterns of all five clients) must
reproduce ``tests/cases/model_expect.txt`` exactly. A ``refresh`` line gives
the value written, so the case's 65535 is applied as 1092. The model's run
of the case starts its last pattern 873 cycles after the commit and takes no
refresh, since the first falls due at cycle 1091. The testbench therefore
starts the case right after a refresh, so that none falls inside the
replay.
