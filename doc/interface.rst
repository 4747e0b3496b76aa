Aisne-DMC interface
===================

Aisne-DMC is the single DRAM channel of the SoC. It takes requests from five
clients over valid/ready ports, serves each client in the order of its
requests, and drives a x16 DDR2 PHY over DFI at a 1:2 frequency ratio. Every
request moves one atom of 128 bytes, which is 16 beats of 64 bits. Software
configures the block over APB.

The client ports, the DFI and the core logic run on ``clk`` (140 MHz). The
register bank runs on ``apb_pclk`` (50 MHz), which is asynchronous to ``clk``.
Every output comes from a register or is a constant, so no path runs
combinationally from an input to an output.

.. list-table:: Clients
   :header-rows: 1

   * - index
     - client
     - prefix
     - requests
     - write buffer
     - read buffer
   * - 0
     - safety processor
     - ``saf_``
     - read and write
     - 1 atom
     - 1 atom
   * - 1
     - display
     - ``disp_``
     - read
     - none
     - 16 atoms
   * - 2
     - camera
     - ``cam_``
     - write
     - 16 atoms
     - none
   * - 3
     - ADAS accelerator
     - ``adas_``
     - read and write
     - 16 atoms
     - 16 atoms
   * - 4
     - CPUs
     - ``cpu_``
     - read and write
     - 16 atoms
     - 16 atoms

The index is also the fixed priority, and index 0 is the highest. Each client
has a request queue of ``QUEUE_DEPTH`` entries (a top-level parameter, default
8, legal 4 to 12), which holds its reads and writes in one order.

Ports
-----

In the tables below ``P`` stands for a client prefix. The reset value is the
value of an output while the reset of its domain is asserted and until the
first change after release. Inputs have none. "Not reset" marks a data output
whose value has no meaning until the first transfer.

Client request
~~~~~~~~~~~~~~

Every client has these ports. The camera has no ``P_req_write`` and always
writes, and the display has none and always reads.

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 8 10 44

   * - port
     - dir
     - width
     - clock
     - reset
     - meaning
   * - ``P_req_valid``
     - in
     - 1
     - ``clk``
     -
     - A request is presented.
   * - ``P_req_ready``
     - out
     - 1
     - ``clk``
     - 0
     - The port takes the presented request at this edge.
   * - ``P_req_write``
     - in
     - 1
     - ``clk``
     -
     - 1 for a write, 0 for a read (``saf_``, ``adas_``, ``cpu_`` only).
   * - ``P_req_addr``
     - in
     - 20
     - ``clk``
     -
     - Atom address, as in `Addresses`_.

Write data
~~~~~~~~~~

The safety processor, camera, ADAS and CPUs have these ports.

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 8 10 44

   * - port
     - dir
     - width
     - clock
     - reset
     - meaning
   * - ``P_wdata_valid``
     - in
     - 1
     - ``clk``
     -
     - A write beat is presented.
   * - ``P_wdata_ready``
     - out
     - 1
     - ``clk``
     - 0
     - The port takes the presented beat at this edge.
   * - ``P_wdata``
     - in
     - 64
     - ``clk``
     -
     - Beat data. Byte ``i`` is ``P_wdata[8i+7:8i]``.
   * - ``P_wstrb``
     - in
     - 8
     - ``clk``
     -
     - Byte enables. Bit ``i`` = 1 writes byte ``i``.
   * - ``P_wlast``
     - in
     - 1
     - ``clk``
     -
     - Marks beat 15, the last beat of an atom.

Read data
~~~~~~~~~

The safety processor, display, ADAS and CPUs have these ports.

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 8 10 44

   * - port
     - dir
     - width
     - clock
     - reset
     - meaning
   * - ``P_rdata_valid``
     - out
     - 1
     - ``clk``
     - 0
     - A read beat is presented.
   * - ``P_rdata_ready``
     - in
     - 1
     - ``clk``
     -
     - The client takes the presented beat at this edge.
   * - ``P_rdata``
     - out
     - 64
     - ``clk``
     - not reset
     - Beat data, all eight bytes.
   * - ``P_rlast``
     - out
     - 1
     - ``clk``
     - 0
     - Marks beat 15 of an atom.

DFI command, per phase
~~~~~~~~~~~~~~~~~~~~~~

Each of these ports exists once for phase p0 (``N`` = 0) and once for phase p1
(``N`` = 1). Phase p0 is the first DRAM clock of a core cycle and p1 the
second.

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 8 10 44

   * - port
     - dir
     - width
     - clock
     - reset
     - meaning
   * - ``dfi_address_pN``
     - out
     - 14
     - ``clk``
     - 0
     - Row or column address and mode register value.
   * - ``dfi_bank_pN``
     - out
     - 3
     - ``clk``
     - 0
     - Bank, or mode register select.
   * - ``dfi_ras_n_pN``
     - out
     - 1
     - ``clk``
     - 1
     - Command, active low.
   * - ``dfi_cas_n_pN``
     - out
     - 1
     - ``clk``
     - 1
     - Command, active low.
   * - ``dfi_we_n_pN``
     - out
     - 1
     - ``clk``
     - 1
     - Command, active low.
   * - ``dfi_cs_n_pN``
     - out
     - 1
     - ``clk``
     - 1
     - Chip select, active low.
   * - ``dfi_cke_pN``
     - out
     - 1
     - ``clk``
     - 0
     - Clock enable. Low from reset until the initialization raises it.
   * - ``dfi_odt_pN``
     - out
     - 1
     - ``clk``
     - 0
     - On-die termination during writes.

DFI data
~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 8 10 44

   * - port
     - dir
     - width
     - clock
     - reset
     - meaning
   * - ``dfi_wrdata_en_p0``, ``dfi_wrdata_en_p1``
     - out
     - 1 each
     - ``clk``
     - 0
     - Write data is on ``dfi_wrdata`` in this phase.
   * - ``dfi_wrdata``
     - out
     - 64
     - ``clk``
     - not reset
     - Write data, bits 31:0 for p0 and 63:32 for p1.
   * - ``dfi_wrdata_mask``
     - out
     - 8
     - ``clk``
     - not reset
     - Bit ``i`` = 1 masks byte ``i`` of ``dfi_wrdata``.
   * - ``dfi_rddata_en_p0``, ``dfi_rddata_en_p1``
     - out
     - 1 each
     - ``clk``
     - 0
     - Read data is expected for this phase.
   * - ``dfi_rddata``
     - in
     - 64
     - ``clk``
     -
     - Read data, bits 31:0 for p0 and 63:32 for p1.
   * - ``dfi_rddata_valid``
     - in
     - 1
     - ``clk``
     -
     - ``dfi_rddata`` holds one beat of read data in this cycle.

DFI control
~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 8 10 44

   * - port
     - dir
     - width
     - clock
     - reset
     - meaning
   * - ``dfi_init_start``
     - out
     - 1
     - ``clk``
     - 0
     - Asks the PHY to initialize.
   * - ``dfi_init_complete``
     - in
     - 1
     - ``clk``
     -
     - The PHY has initialized.

APB
~~~

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 8 10 44

   * - port
     - dir
     - width
     - clock
     - reset
     - meaning
   * - ``apb_pclk``
     - in
     - 1
     -
     -
     - Register bank clock, 50 MHz.
   * - ``apb_presetn``
     - in
     - 1
     - async
     -
     - Register bank reset, active low.
   * - ``apb_psel``
     - in
     - 1
     - ``apb_pclk``
     -
     - Select.
   * - ``apb_penable``
     - in
     - 1
     - ``apb_pclk``
     -
     - Access phase.
   * - ``apb_pwrite``
     - in
     - 1
     - ``apb_pclk``
     -
     - 1 for a write.
   * - ``apb_paddr``
     - in
     - 12
     - ``apb_pclk``
     -
     - Byte address.
   * - ``apb_pwdata``
     - in
     - 32
     - ``apb_pclk``
     -
     - Write data.
   * - ``apb_prdata``
     - out
     - 32
     - ``apb_pclk``
     - 0
     - Read data.
   * - ``apb_pready``
     - out
     - 1
     - ``apb_pclk``
     - 0
     - 0 while the register bank is in reset, then 1. An access holds its
       access phase through the reset and completes after the release.
   * - ``apb_pslverr``
     - out
     - 1
     - ``apb_pclk``
     - 0
     - A write was refused, as in `Refused writes`_.

Clock and reset
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 8 10 44

   * - port
     - dir
     - width
     - clock
     - reset
     - meaning
   * - ``clk``
     - in
     - 1
     -
     -
     - Core and DFI clock, 140 MHz.
   * - ``rst_n``
     - in
     - 1
     - async
     -
     - Core reset, active low.

Test
~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 8 10 44

   * - port
     - dir
     - width
     - clock
     - reset
     - meaning
   * - ``test_mode``
     - in
     - 1
     - static
     -
     - 1 selects the scan clocks for every flip-flop.
   * - ``scan_en``
     - in
     - 1
     - scan clocks
     -
     - 1 shifts the chains.
   * - ``scan_clk0`` to ``scan_clk3``
     - in
     - 1 each
     -
     -
     - Shift and capture clocks, one per group.
   * - ``scan_in``
     - in
     - 16
     - chain clock
     -
     - Chain inputs, bit ``n`` for chain ``n``.
   * - ``scan_out``
     - out
     - 16
     - chain clock
     - not reset
     - Chain outputs, bit ``n`` for chain ``n``.

In functional mode ``test_mode`` and ``scan_en`` are held at 0, and the scan
clocks and ``scan_in`` have no effect.

Client handshakes
-----------------

A transfer takes place at a rising edge of ``clk`` at which both valid and
ready are 1. A source that raises valid keeps it high, with its payload
unchanged, until the transfer. A source never waits for ready before raising
valid. This holds for the client on the request and write data ports and for
the block on the read data ports. The block's ready outputs do not depend on
the valid inputs, and a ready output can fall without a transfer, for example
when the port is closed.

A port is open while the applied configuration has ``ENABLE`` = 1, no memory
BIST holds the ports and the core is out of reset. A closed port holds
``P_req_ready`` and ``P_wdata_ready`` at 0 and its queued requests are not
picked, but it still delivers read data for reads already picked and still
lets writes already picked fetch their data.

Requests
~~~~~~~~

The port accepts a request while its queue has a free entry. A client's
requests are served in the order in which they were accepted, reads and writes
alike. A read is picked only once a whole atom of its read buffer can be
reserved, and a write only once its whole atom is in the write buffer. A
request that waits for either holds up the later requests of its own client,
but never those of another client.

Write atoms
~~~~~~~~~~~

An atom is 16 beats, and ``P_wlast`` is 1 on beat 15 and 0 on every other
beat. The atoms of a client pair with its write requests in order. The first
atom after reset belongs to the first write request, the second atom to the
second write request, and so on, whatever reads come between. An atom may
arrive before its request, after it or while it is being accepted.
``P_wdata_ready`` is 1 while the write buffer has room for the beat and the
port is open, so a macro client can send up to 16 atoms ahead of its requests
and the safety processor one atom.

``P_wstrb`` selects the bytes that are written. A byte whose enable is 0 keeps
its previous content in the DRAM. An atom with every enable at 0 still runs a
write with every byte masked.

A port counts the beats of each atom and checks ``P_wlast`` against the count.
An atom that breaks the rule is malformed.

.. list-table:: Malformed atoms
   :header-rows: 1
   :widths: 30 70

   * - case
     - outcome
   * - ``P_wlast`` on beat ``k`` < 15
     - The atom ends at beat ``k``. The next beat is beat 0 of the next atom.
   * - Beat 15 without ``P_wlast``
     - Beat 15 and every following beat up to and including the next beat with
       ``P_wlast`` are accepted and dropped. The beat after that is beat 0 of
       the next atom.

In both cases the whole atom is discarded and the client's bit in ``ERROR`` is
set. The write request paired with the atom is retired in its place in the
client's order, without any DRAM write, and it uses its queue entry as any
other request does. A later read of its address returns the earlier content.
Later atoms pair with later write requests in the normal way. Every beat,
dropped or not, is taken with a normal handshake. A malformed atom holds its
place in the write buffer until its request is retired, and its dropped beats
wait for room as other beats do, so a client presents its write request
without waiting for its beats to be taken.

Read delivery
~~~~~~~~~~~~~

Each read returns its atom as 16 beats, in the order of the client's read
requests, with ``P_rlast`` = 1 on beat 15 of each atom. Beat ``k`` holds bytes
``8k`` to ``8k+7`` of the atom, which are the bytes written by beat ``k`` of a
write. Reads return all eight bytes of every beat. The client may hold
``P_rdata_ready`` at 0 for any time. The beat then waits, and once the read
buffer is full the client's next read is not picked. An atom of a macro read
buffer is free again once the port has read its beat 15 from the macros into
its output stage, which holds up to five beats.

Addresses
---------

``P_req_addr`` is the atom address on a 1 Gb x16 DDR2 device. An atom covers
the same row and column in each of the eight banks, one burst of eight per
bank, so every 20-bit value is a valid address.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - use
   * - ``P_req_addr[19:7]``
     - row
     - ``dfi_address[12:0]`` of every ACT of the atom
   * - ``P_req_addr[6:0]``
     - column block
     - column ``{P_req_addr[6:0], 3'b000}`` on ``dfi_address[9:0]`` of every
       RDA and WRA of the atom

Beat ``k`` of an atom (``k`` = 0 to 15) goes to bank ``k/2``. An even beat
covers the first four columns of that bank's burst and an odd beat the last
four.

DFI
---

Data phases
~~~~~~~~~~~

A 64-bit client beat fills one core cycle of DFI data. Bits 31:0 go out in
phase p0 and bits 63:32 in phase p1, and within a phase the lower 16 bits are
the first DDR beat. ``dfi_wrdata_mask`` follows the same byte order, and each
of its bits is the inverse of the client's ``P_wstrb`` bit. ``dfi_rddata``
uses the same mapping.

Commands
~~~~~~~~

The block issues ACT, RDA and WRA (with A10 = 1), REF, PREA (with A10 = 1),
MRS and EMRS. In every phase without a command it deselects the device
(``dfi_cs_n_pN`` = 1, ``dfi_ras_n_pN`` = ``dfi_cas_n_pN`` = ``dfi_we_n_pN`` =
1). Address and bank bits that a command does not use are 0, and so are all
of them in a deselected phase. Every READ and WRITE pattern, the refresh, the
turnarounds and the initialization sequence are tabled cycle by cycle in the
specification, section Patterns, which is the reference for the command
stream.

PHY timing
~~~~~~~~~~

The block is built for a PHY with these DFI parameters. DRAM clocks are
counted from the phase that carries the command.

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - parameter
     - value
     - at the ports
   * - tphy_wrlat
     - 2 DRAM clocks
     - ``dfi_wrdata_en_pN`` is 1 in the phase two DRAM clocks after the
       phase with WRA, and in the next three.
   * - tphy_wrdata
     - 0
     - ``dfi_wrdata`` and ``dfi_wrdata_mask`` are in the same phase as their
       ``dfi_wrdata_en_pN``.
   * - trddata_en
     - 3 DRAM clocks
     - ``dfi_rddata_en_pN`` is 1 in the phase three DRAM clocks after the
       phase with RDA, and in the next three.
   * - read return
     - any
     - The block takes ``dfi_rddata`` in every cycle with
       ``dfi_rddata_valid`` = 1 and depends on no fixed latency.

The PHY model in the testbench returns each beat with ``dfi_rddata_valid``
exactly 4 core cycles after the cycle with its ``dfi_rddata_en_pN``
(tphy_rdlat of 8 DRAM clocks).

Read data is returned in the order of the READ patterns. Each READ takes the
next 16 valid beats, and a valid beat that arrives with no READ outstanding,
as after a core reset, is dropped.

Initialization
~~~~~~~~~~~~~~

``dfi_cke_pN`` stays low from reset until the initialization. A commit with
``CTRL.INIT`` = 1 raises ``dfi_init_start``, which stays high until the block
sees ``dfi_init_complete`` = 1. The PHY keeps ``dfi_init_complete`` high from
then on. The DDR2 power-up sequence follows, with ``dfi_cke_pN`` low for
``INIT_WAIT`` core cycles, and its steps and gaps are given in the
specification, section Patterns. ``STATUS.INIT_DONE`` is set at its end. No
request is picked before ``INIT_DONE``, but an open port accepts requests and
queues them.

Order and latency
-----------------

The arbiter picks one atom at a time, and the DRAM executes atoms in the order
of the picks. Every outcome in the table below follows from that order.

.. list-table:: Requests that meet
   :header-rows: 1
   :widths: 35 65

   * - case
     - outcome
   * - One client, two requests
     - Picked and executed in the order of acceptance.
   * - One client, a read after a write to the same atom
     - The read returns the written data.
   * - One client, a write after a read of the same atom
     - The read returns the data from before the write.
   * - One client, two writes to the same atom
     - The later write wins in every byte that it enables.
   * - One client, a read after a malformed write to the same atom
     - The read returns the data from before the malformed write.
   * - Two clients, writes to the same atom
     - The write picked later wins in every byte that it enables.
   * - Two clients, a read picked after a write to the same atom
     - The read returns the written data.
   * - Two clients, a read picked before a write to the same atom
     - The read returns the data from before the write.
   * - Two clients with requests pending at the same time
     - The order is set by priority and credits. Software must not depend
       on it unless it orders the requests itself, as below.
   * - A due refresh and pending requests
     - The refresh runs at the next pattern boundary, before any pick. It
       delays the pending requests and changes no order.
   * - Write data of a client and its buffer
     - A full write buffer holds ``P_wdata_ready`` at 0. No other client is
       affected.
   * - Read data of a client and its buffer
     - A full read buffer stops the client's next read from being picked. No
       other client is affected.
   * - Memory BIST and the ports
     - From BIST start until every buffer is empty again, every port is
       closed and commits wait, as in `Memory BIST`_.
   * - A commit and running patterns
     - The new set takes effect between patterns. A pattern in progress
       completes with the old set.

There is no write response. A client that must make a write visible to
another client before that client reads issues any read after the write. Once
the data of that read has arrived, the write has been picked, so a request
that the other client makes afterwards is picked later and sees the write.

A read request at an idle port puts its ACT on the DFI outputs at the fifth
rising edge of ``clk`` after the edge of its handshake, against the
specification's limit of 6. A port is idle here when the DRAM is initialized,
the client holds at least one atom of credit, no other request is pending, no
refresh is due and no pattern has run for at least 16 cycles. The rates and
latency bounds that each client is guaranteed under load, including the
safety processor's, are derived in the specification, section Arbitration.

Registers
---------

The registers are 32 bits wide at byte addresses on APB, with fields
little-endian. Outside reset every access completes without wait states. Addresses that
are not listed read 0 and ignore writes without an error. Bits that are not
listed read 0.

.. list-table:: Register map
   :header-rows: 1

   * - address
     - name
     - access
     - reset
   * - 0x000
     - ``CTRL``
     - read/write, committed
     - 0x0000_0000
   * - 0x004
     - ``COMMIT``
     - write starts, read shows pending
     - 0x0000_0000
   * - 0x008
     - ``REFRESH``
     - read/write, committed
     - 0x0000_0444
   * - 0x00C
     - ``INIT_WAIT``
     - read/write, committed
     - 0x0000_6D60
   * - 0x010 + 4c
     - ``CLIENT0`` to ``CLIENT4``
     - read/write, committed
     - 0x0001_0000
   * - 0x040
     - ``STATUS``
     - read only
     - 0x0000_0000
   * - 0x044
     - ``ERROR``
     - read only
     - 0x0000_0000
   * - 0x048
     - ``BIST_FAIL``
     - read only
     - 0x0000_0000

Committed registers hold what software wrote, with ``REFRESH`` and
``CLIENT0.RATE`` clamped as their sections give. The core works with its own
applied copy of them, which changes only when a commit is applied, so a read
of a committed register shows the next set and not necessarily the applied
one. Writes to the read-only registers change nothing and complete without
error.

CTRL (0x000)
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 14 10 66

   * - bits
     - field
     - reset
     - effect when a commit is applied
   * - 0
     - ``ENABLE``
     - 0
     - 1 opens every port, 0 closes every port.
   * - 1
     - ``INIT``
     - 0
     - 1 starts the DRAM initialization.
   * - 2
     - ``BIST``
     - 0
     - 1 asks for a memory BIST run.
   * - 3
     - ``CLEAR``
     - 0
     - 1 clears ``ERROR``, ``BIST_DONE``, ``BIST_REFUSED`` and ``BIST_FAIL``.

Hardware never clears ``INIT``, ``BIST`` or ``CLEAR``. Each acts once in every
commit in which it is 1, so software writes it back to 0 before the next
commit. ``INIT`` is meant for the first commit after a core reset, and
software must not commit it again while ``INIT_DONE`` is 1.

COMMIT (0x004)
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 14 10 66

   * - bits
     - field
     - reset
     - meaning
   * - 0
     - ``COMMIT``
     - 0
     - A write of 1 starts a commit of ``CTRL``, ``REFRESH``, ``INIT_WAIT``
       and ``CLIENT0`` to ``CLIENT4`` together. A write of 0 does nothing.
       Reads return 1 while a commit is pending.

REFRESH (0x008)
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 14 10 66

   * - bits
     - field
     - reset
     - meaning
   * - 15:0
     - ``INTERVAL``
     - 1092
     - Core cycles between refreshes, with 0 acting as 1. The default is
       tREFI (7.8 us) at 140 MHz, and a larger value would break the DRAM's
       refresh requirement.

A write to ``REFRESH`` stores ``INTERVAL`` as the lower of the written value
and 1092. Reads and commits return the stored value. Release 1.2 clamps the
field in this way, and releases 1.0 and 1.1 stored any 16-bit value.

Picks stop two edges before each due refresh, and a refresh occupies 28
cycles, so an ``INTERVAL`` of 30 or less leaves no edge for a pick. The
refreshes then follow each other, and below 28 they run back to back, each
from the end of the one before, with the due edges that come while one is
pending taken as one. No request is served until a larger value is
committed. Releases 1.0 to 1.2 took picks up to the edge before a
due refresh and still served requests at 29 and 30.

INIT_WAIT (0x00C)
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 14 10 66

   * - bits
     - field
     - reset
     - meaning
   * - 15:0
     - ``WAIT``
     - 28000
     - Core cycles with CKE low at the start of the initialization. The
       default is 200 us.

CLIENT0 to CLIENT4 (0x010 to 0x020)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``CLIENTc`` is at 0x010 + 4c for client index ``c``.

.. list-table::
   :header-rows: 1
   :widths: 10 14 10 66

   * - bits
     - field
     - reset
     - meaning
   * - 8:0
     - ``RATE``
     - 0
     - Credit added in every core cycle, in 1/4096 atom. 256 is one atom
       every 16 cycles, the whole data bus.
   * - 19:16
     - ``BURST``
     - 1
     - Credit cap in atoms.

In every core cycle a client's credit becomes the lower of credit + ``RATE``
(less 4096 in the cycle in which it is picked) and ``BURST`` x 4096. Credits
are 0 after a core reset. A client is picked only with at least 4096 of
credit, so a client with ``BURST`` = 0 is never picked, and one with
``RATE`` = 0 only until the credit that it holds is spent. Among
the eligible clients the lowest index is picked.

A write to ``CLIENT0`` stores ``RATE`` as the lower of the written value and
the safety processor's limit, which is given in the specification, section
Arbitration. Reads and commits return the stored value.

STATUS (0x040)
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 18 10 62

   * - bits
     - field
     - reset
     - meaning
   * - 0
     - ``INIT_DONE``
     - 0
     - The DRAM initialization has ended.
   * - 1
     - ``BIST_BUSY``
     - 0
     - A BIST run holds the ports, from its start until the buffers are
       empty again.
   * - 2
     - ``BIST_DONE``
     - 0
     - A BIST run has ended and ``BIST_FAIL`` holds its result.
   * - 3
     - ``BIST_REFUSED``
     - 0
     - A BIST start was refused.
   * - 4
     - ``COMMIT_PENDING``
     - 0
     - Same as a read of ``COMMIT``.

ERROR (0x044)
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 18 10 62

   * - bits
     - field
     - reset
     - meaning
   * - 4:0
     - ``WLAST``
     - 0
     - Bit ``c`` is set when client ``c`` sends a malformed atom. It stays set
       until a commit with ``CLEAR`` is applied. Bit 1 belongs to the
       display, which never writes, and is always 0.

BIST_FAIL (0x048)
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 25 65

   * - bit
     - buffer
     - macro
   * - 0, 1, 2
     - CPU write (``u_wbuf_cpu``)
     - data bits 31:0, data bits 63:32, byte enables
   * - 3, 4, 5
     - ADAS write (``u_wbuf_adas``)
     - data bits 31:0, data bits 63:32, byte enables
   * - 6, 7, 8
     - camera write (``u_wbuf_cam``)
     - data bits 31:0, data bits 63:32, byte enables
   * - 9, 10
     - CPU read (``u_rbuf_cpu``)
     - data bits 31:0, data bits 63:32
   * - 11, 12
     - ADAS read (``u_rbuf_adas``)
     - data bits 31:0, data bits 63:32
   * - 13, 14
     - display read (``u_rbuf_disp``)
     - data bits 31:0, data bits 63:32

A bit is 1 when the last BIST run found a fault in that macro. The register
is 0 after a core reset, after a commit with ``CLEAR`` and from the start of
each run until its end.

Status transfer
~~~~~~~~~~~~~~~

``INIT_DONE``, ``BIST_BUSY``, ``BIST_DONE``, ``BIST_REFUSED``, ``ERROR`` and
``BIST_FAIL`` are copies of the core's state. The core sends a fresh copy to
the APB side continuously, over the same kind of four-phase handshake as a
commit, so a read shows the core's state of a few cycles of both clocks
earlier. ``COMMIT_PENDING`` belongs to the APB side and is exact.

Commit procedure
~~~~~~~~~~~~~~~~

Software changes the configuration in these steps:

#. Read ``COMMIT`` until it is 0.
#. Write the committed registers that change.
#. Write 1 to ``COMMIT``.
#. Read ``COMMIT`` until it is 0. The new set is then applied.

The core copies the whole set when it sees the request and applies the copy
only if the request is still there three core cycles later, between patterns
and while no BIST run holds the ports. ``INIT``, ``BIST`` and ``CLEAR`` act
in the cycle in which the set is applied.

Refused writes
~~~~~~~~~~~~~~

While a commit is pending, a write to ``CTRL``, ``REFRESH``, ``INIT_WAIT``,
``CLIENT0`` to ``CLIENT4`` or ``COMMIT`` is refused. A refused write changes
nothing and ``apb_pslverr`` is 1 in its access phase. ``apb_pslverr`` is 0 for
every other access, reads included.

Memory BIST
~~~~~~~~~~~

The BIST runs March C- on all 15 buffer macros at once. Software starts it in
these steps:

#. Stop the clients, wait until every read has been delivered, and make sure
   that no write data is left without its request.
#. Commit ``CTRL`` with ``ENABLE`` = 0.
#. Commit ``CTRL`` with ``ENABLE`` = 0 and ``BIST`` = 1.
#. Read ``STATUS``. ``BIST_REFUSED`` = 1 means that the start was refused and
   nothing else changed. Otherwise wait for ``BIST_DONE`` and read
   ``BIST_FAIL``.
#. Commit ``CTRL`` with ``BIST`` = 0 and ``ENABLE`` = 1 to open the ports.

A start is refused unless the applied ``ENABLE`` was already 0 and the
commit leaves it 0, every queue, write buffer, read buffer and read delivery
is empty, and no READ, WRITE or initialization pattern runs or waits. A
commit that changes ``ENABLE`` and sets ``BIST`` together therefore has its
start refused. Because a closed port keeps
its queued requests, the clients must be drained before ``ENABLE`` is cleared,
or every start is refused until the ports are opened again.

From the start of a run until every buffer is empty again (``BIST_BUSY`` = 1)
every port holds its ready outputs at 0, and a pending commit waits and is
applied afterwards. Refresh goes on during the run, so an initialized DRAM
keeps its contents. A successful start clears ``BIST_DONE`` and
``BIST_FAIL``.

Resets
------

``rst_n`` resets the core and ``apb_presetn`` the register bank. Each is active
low and asserted asynchronously. Its release is synchronized in its own clock
domain and takes effect at the second rising edge of that clock after the
port rises (the release edge). A reset must be at least 65 ns long, alone
or together with the other, and both clocks must run throughout.

No port accepts a transfer while the logic behind it is in reset. After the
core reset the ports stay closed until a commit with ``ENABLE`` = 1 is
applied, because the applied configuration returns to its defaults. On APB,
``apb_pready`` is 0 from the assertion of ``apb_presetn`` until the edge after
the release edge, so a transfer that overlaps the reset waits in its access
phase and is then served normally: its write is taken and its read returns
the register's value after the reset.

.. list-table:: Effect of each reset
   :header-rows: 1
   :widths: 25 27 24 24

   * -
     - core reset alone
     - APB reset alone
     - both
   * - client ready outputs, ``P_rdata_valid``
     - 0 from assertion. Ready stays 0 until a commit with ``ENABLE`` = 1 is
       applied.
     - unchanged
     - as core reset
   * - accepted requests, write data in buffers, reads not yet delivered
     - lost
     - kept and served
     - lost
   * - DFI outputs
     - deselect, CKE, ODT and enables at 0 from assertion. A pattern in
       progress is cut off and the DRAM contents are lost.
     - unchanged
     - as core reset
   * - ``dfi_rddata_valid``
     - beats of reads from before the reset are dropped
     - no effect
     - as core reset
   * - credits, ``INIT_DONE``
     - cleared, so software must run the initialization again
     - unchanged
     - as core reset
   * - applied configuration
     - defaults (``ENABLE`` 0, ``RATE`` 0, ``BURST`` 1, ``REFRESH`` 1092,
       ``INIT_WAIT`` 28000)
     - kept. A commit in flight is applied whole or not at all.
     - defaults
   * - committed registers
     - keep the written values
     - defaults
     - defaults
   * - pending commit
     - stays pending and is applied after the reset ends
     - dropped
     - none
   * - ``ERROR``, ``BIST_FAIL`` and ``STATUS`` bits 3:0
     - cleared in the core. Reads show the old values until the next status
       transfer.
     - read 0 until the next status transfer, then the core's state
     - 0
   * - BIST run
     - ends at once
     - goes on
     - ends at once
   * - APB outputs
     - unchanged, and accesses go on
     - ``apb_prdata`` 0, ``apb_pslverr`` 0
     - as APB reset

The clients must be reset together with ``rst_n``. Requests accepted before a
core reset, the write beats of an atom in progress and reads not yet
delivered are lost, and a client that kept its state across the reset would
pair its later atoms and reads wrongly.

Test mode
---------

The flip-flops form four groups, and group ``k`` is clocked by ``scan_clk{k}``
in test mode (``test_mode`` = 1). The APB side of the register bank belongs to
group 0. Every flip-flop is a scan flip-flop, and the macros are tested by the
memory BIST and are not in any chain.

.. list-table:: Modes
   :header-rows: 1

   * - mode
     - ``test_mode``
     - ``scan_en``
     - clocks
   * - functional
     - 0
     - 0
     - ``clk`` and ``apb_pclk``
   * - shift
     - 1
     - 1
     - ``scan_clk0`` to ``scan_clk3``, staggered
   * - capture
     - 1
     - 0
     - ``scan_clk0`` to ``scan_clk3``, aligned

``test_mode`` changes only while the clocks are stopped. In test mode
``rst_n`` and ``apb_presetn`` reach the flip-flops directly instead of through
the synchronizers. During shift ``scan_en`` holds both resets inactive at
every other flip-flop, and during capture the tester holds both ports high
unless a pattern tests them. The two flip-flops of each reset synchronizer
take their reset from the port itself and sit on the chains, so both ports
must be high in every shift cycle, or those bits read 0.
While ``test_mode`` is 1 the buffer macros are disabled, so in capture the
data that the CPU, ADAS, camera and display ports take or deliver is not
defined, while the safety port's flop buffers work as in functional mode.
While ``scan_en`` is 1 every clock gate passes its clock.

Chains
~~~~~~

There are 16 chains, balanced to within one flip-flop. Chain ``n`` runs from
``scan_in[n]`` to ``scan_out[n]``. Chains 4k to 4k+3 are shifted by
``scan_clk{k}`` and start in group ``k``. A chain may continue into the next or
previous group, never between groups 0 and 3, and a lockup latch sits at each
such step. The chain definition file lists each chain's clock, length, order
and lockup latches. The flow writes it with the final netlist, and it is not
generated yet.

Shift and capture
~~~~~~~~~~~~~~~~~

All four scan clocks run at 50 MHz (20 ns) with a 50% duty cycle. The tester
drives each ``scan_in[n]`` and samples each ``scan_out[n]`` against the clock
that the chain definition file names for it, with 8 ns for the tester on each
side.

.. list-table:: Scan clock rising edges within a 20 ns cycle
   :header-rows: 1

   * - cycle
     - ``scan_clk0``
     - ``scan_clk1``
     - ``scan_clk2``
     - ``scan_clk3``
     - ``scan_en``
   * - shift
     - 0 ns
     - 5 ns
     - 10 ns
     - 15 ns
     - 1
   * - pause
     - none
     - none
     - none
     - none
     - falls
   * - capture
     - 0 ns
     - 0 ns
     - 0 ns
     - 0 ns
     - 0

A load runs as many shift cycles as the longest chain has elements. After the
last shift cycle comes one pause cycle, in which no scan clock begins a pulse
and ``scan_en`` falls. The capture cycle follows, with the four clocks rising
together. The pause is there because the last shift edge of ``scan_clk3``
comes only 5 ns before an aligned edge at the start of the next cycle, and no
timing mode covers a change of ``scan_en`` in so short a window. The pause
gives the ``scan_en`` tree a whole cycle. ``scan_en`` rises again after the
last capture edge and before the first edge of the next shift.
