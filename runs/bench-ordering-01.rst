bench-ordering-01: scoreboard of the ordering run
==================================================

The testbench scoreboard takes every READ and WRITE pattern that the DRAM
model sees on the DFI and gives it to the client whose next request it is.
The pattern's data is then the reference for what that client receives. In
``+test=ordering`` the safety client and the CPUs both read and write the
two atoms at 0x55550 and 0x55551, so a READ of either address can be the
next request of both clients.

Cause
-----

At commit 8ba8086 the scoreboard gave such a READ to the lowest index that
could take it and moved it to another client once that client received the
data. With the safety client stalling its read data, its one-atom read
buffer stays reserved until it takes beat 15, so its next READ has no
``head_valid`` and the arbiter picks the CPUs' READ of the same address
(specification, sections Credits and picks and Safety processor). A probe of
the arbiter at seed 6 shows the pick at edge 4686 with the safety bit of the
head mirror at 0, and the safety READ picked only at edge 4830::

  PICK edge 4686 client 4 write 0 addr 55550 mirror_valid 11110 ... credit0 16384
  PICK edge 4830 client 0 write 0 addr 55550 mirror_valid 11111 ... credit0 16384

The scoreboard gave the first of the two patterns to the safety client, and
the CPUs' data arrived before the second was seen::

  BENCH FAIL: cpu client: read of 55550 delivered before its READ pattern was seen

The RTL follows the specification here. Only seed 6 of 1 to 40 fails at
8ba8086, in Verilator and in the four-state simulator. Seed 8, which run
rtl-defects-01 names as failing too, passes on this RTL.

Fix
---

Beat 0 of a safety READ at S is on ``saf_rdata`` in cycle S+10+L, where L
is the PHY's read return latency (S+14 at the interface's PHY). This is
because the port's output stage is empty whenever an atom starts
(specification, section Safety processor). Beat 0 of any other READ never
reaches that port in that cycle. A READ now goes to the safety client
exactly when beat 0 of an atom is first offered there in cycle S+10+L, and
to no other client then, so the safety client is never part of a guess. A
READ is processed once that cycle has been seen, which at L = 4 is earlier
than the model completes the pattern. Every later pattern waits behind it,
so the order in which patterns are processed does not change.

A pattern is also matched only to a request that could have been picked in
time. A read is picked three edges after its handshake at the earliest, and
in the safety client also three edges after the handshake of beat 15 of the
read before it. A write is picked three edges after the later of its
handshake and the handshake of its atom's last beat. The pick is at S-2 for
a READ and at S-3 for a WRITE at the latest.

The lowest-index guess judged priority only by accident. On the old
scoreboard a safety READ that loses the pick to a CPU READ of the same
address failed 1 seed of 40, as an assignment error. A pick order check, armed in the ordering run at L = 4, now judges the
safety client's priority over every pattern of another client. The pick of
a pattern at S lies between 13 edges after the start of the pattern before
it and its latest edge. It is exactly the latest edge when S is later than
the slot and turnaround after the pattern before it allow and no REF came
between them. If the safety client's next request could be picked from the
first edge of that span, and a lower bound of its credit holds an atom
there, the run fails. The bound starts from 0 at the end of the commit,
takes each safety pick at its latest edge, which can only lower the credit
after it, and is at least ``RATE`` after each pick.

The changes are in ``tb/tb_client.sv`` and ``tb/tb_aisne_dmc.sv``. The RTL
is unchanged.

Negative cases
--------------

The patches in ``tests/cases/ordering`` are applied to a copy of the RTL,
and the ordering run must end in BENCH FAIL. ``read_tag_swap`` has the
fanout give the safety READs to the CPUs and the CPUs' READs to the safety
client. ``saf_read_yields_cpu`` has an eligible safety READ lose the pick
to an eligible CPU READ of the same address, and ``saf_read_yields_display``
has it lose to the display whenever both are eligible. The make target of
the negative cases (tools/README.rst) runs the three at seed 1::

  BENCH FAIL: 399 errors, first: READ at cycle 583 address 55551 went to cpu, but saf next R 55551 could be picked from edge 576 with 13024 of credit
  BENCH FAIL: 1 errors, first: READ at cycle 583 address 55551 went to cpu, but saf next R 55551 could be picked from edge 576 with 13024 of credit
  BENCH FAIL: 12 errors, first: READ at cycle 583 address 1002e went to disp, but saf next R 55551 could be picked from edge 576 with 13024 of credit

With the pick order check disabled in a copy of the testbench, the tag swap
still fails at seeds 1 to 3 on the assignment alone::

  BENCH FAIL: READ pattern at cycle 1299 address 55550 is no client's next request (...); its data reached the safety client

Both arbiter cases pass at seed 1 in that copy, so the pick order check is
what catches them. The correct RTL passes in that copy too.

Results
-------

The testbench was built with ``make bench-build SIM_THREADS=4`` (17 min) and
run in Verilator at ``+period_ns=7.1428``. The negative cases ran in the
four-state simulator at seeds 1 to 40. ``saf_read_yields_cpu`` was also
built in Verilator, where it fails at the same 24 seeds.

The sign-off command ran ``--only design,bench`` on commit 5bbd6a4::

  PASS  design       14 of 14 items passed, 1 s
  PASS  bench        20 of 20 items passed, 111 s
  SIGNOFF PARTIAL aisne_dmc (not signed off): 2 passed; not run: lock, coverage, mutants, ...

Its twelve runs took 10.5 s of simulation together and printed
``bench_dfi_busy_pct=79.4`` and ``bench_read_latency_cycles=5``.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - check
     - before (8ba8086)
     - after
   * - ``+test=ordering``, seeds 1 to 40 failing
     - seed 6
     - none
   * - twelve runs at seed 1
     - 12 pass
     - 12 pass
   * - workload: data bus busy, idle read latency
     - 79.4%, 5 cycles
     - 79.4%, 5 cycles
   * - twelve runs, wall time of the binary (with make)
     - 14.3 s
     - 14.2 s (15.4 s)
   * - ``read_tag_swap``, seeds failing
     - 40 of 40
     - 40 of 40
   * - ``saf_read_yields_cpu``, seeds failing
     - 1 of 40 (seed 24)
     - 24 of 40, seed 1 among them, every seed at which it changes a pick
   * - ``saf_read_yields_display``, seeds failing
     - 1 of 40 (seed 6, which fails without the mutant)
     - 40 of 40
   * - priority of the safety client
     - not judged
     - judged against every pick of another client

Every run keeps its cycle count at seed 1 (ordering 7,641 cycles), since
the scoreboard does not change the traffic.

Not checked
-----------

The pick order check judges only the safety client against the others.
Picks among the macro clients are not judged. Where patterns chain, the span
of possible pick edges starts 13 edges after the pattern before, so a safety
request that became eligible inside the span is not judged for that pick.
The credit bound can be lower than the arbiter's credit, and a pass-over
that only the real credit would show goes unseen. A probe of the arbiter
counted the picks that ``saf_read_yields_cpu`` changes: 61 at 24 seeds of 1
to 40, of which the check fails 59. One pick each at seeds 6 and 8 goes
unseen. At the other 16 seeds the mutant changes no pick, because the two
READs are never eligible together. The check is off at any other PHY read
return latency, because a safety READ can then wait for a tag.

A READ that two macro clients could own still goes to the lower index first
and moves when the other client receives the data. A write to the atom
between two such READs would give a false failure. No run shares an address
between macro clients.

The safety client's assignment relies on the timing of beat 0 on
``saf_rdata``. A design that delivers the right data a cycle late fails, as
the specification requires, but the log reports a READ that is no client's
request rather than a timing error.

Two of the negative cases were not built in Verilator. The sign-off's
coverage and mutant checks were not run.
