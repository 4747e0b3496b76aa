rtl-stop-01: the sequencer's pick stop before a refresh
=======================================================

The specification (section REFRESH) stops the pick requests two edges before
a refresh falls due at edge D, and the reference model takes no pick at
D - 2 or later (``REFRESH_PICK_STOP``). Run mutants-02 found that the
sequencer still lets the arbiter pick at D - 2 and D - 1, and run
bench-stop-01 showed the refresh check failing there on release 1.2's RTL.
This run finds the cause, makes the RTL change as ``eco/refresh_stop_rtl.patch``
and its gate description as ``eco/refresh_stop.gates``, and runs the checks of
the patched copy.

Cause
-----

``refresh_near`` is judged on the count of the cycle in which
``pick_req_next`` is formed. Two registers follow before a pick can be
refused: ``pick_req`` itself, and the arbiter's grant, which is registered
one edge after the request that it answers. With ``refresh_count <= 3`` the
stop is seen in cycle D - 2, while ``pick_req`` still holds the request
registered at edge D - 2, so the arbiter's last grant is registered at D - 1
and the first refused one is at D. The stop therefore reaches the grant two edges later
than the specification gives.

A copy of the patched testbench with a trace of the sequencer and the
arbiter printed every cycle near D confirmed this, cycle by cycle. The copy
checked all eight offsets and was not committed. Cycle t is the cycle after
edge t, in the testbench's edge count. Release 1.2's RTL, read handshake at D - 4::

  [13271] refresh meets read: handshake at D - 4, ACT at D + 1, REF at D + 27
    cycle  D-3: count   4 near 0 pick_req_next 1 pick_req 1 winner 00000 grant 00000 due 0
    cycle  D-2: count   3 near 1 pick_req_next 0 pick_req 1 winner 10000 grant 00000 due 0
    cycle  D-1: count   2 near 1 pick_req_next 0 pick_req 0 winner 00000 grant 10000 due 0
    cycle  D+0: count   1 near 1 pick_req_next 0 pick_req 0 winner 00000 grant 00000 due 0
    cycle  D+1: count 300 near 0 pick_req_next 0 pick_req 0 winner 00000 grant 00000 due 1

At D - 5 the same happens one edge earlier. The winner is formed in cycle
D - 3 and the grant is registered at D - 2, so the read starts at D + 0 and REF follows at
D + 26.

Fix
---

``refresh_near`` becomes ``st_init_done && refresh_count <= 5``, two counts
earlier, one for each register between the judgement and the grant. The
comment at the refresh timer now states this timing. ``refresh_expire``,
the reload and ``refresh_due`` are unchanged. With the patch, the same handshake gives::

  [13301] refresh meets read: handshake at D - 4, ACT at D + 31, REF at D + 13
    cycle  D-4: count   5 near 1 pick_req_next 0 pick_req 1 winner 00000 grant 00000 due 0 refresh_start 0
    cycle  D-3: count   4 near 1 pick_req_next 0 pick_req 0 winner 00000 grant 00000 due 0 refresh_start 0
    cycle  D-2: count   3 near 1 pick_req_next 0 pick_req 0 winner 00000 grant 00000 due 0 refresh_start 0
    cycle  D-1: count   2 near 1 pick_req_next 0 pick_req 0 winner 00000 grant 00000 due 0 refresh_start 0
    cycle  D+0: count   1 near 1 pick_req_next 0 pick_req 0 winner 00000 grant 00000 due 0 refresh_start 0
    cycle  D+1: count 300 near 0 pick_req_next 0 pick_req 0 winner 00000 grant 00000 due 1 refresh_start 1

A request registered at edge D - 4 can still be granted at D - 3, which the
model allows. No grant is registered from D - 2 on, and the refresh starts at D + 3.

Runs on the patched copy
------------------------

``make eco-source`` applied the five patches of ``eco/series`` (the three of
release 1.2, then ``refresh_stop_bench.patch`` and ``refresh_stop_rtl.patch``)
to ``build/eco/source``. The twelve runs of ``bench.mk`` were built in
Verilator from the copy's RTL, testbench and macro models on 4 threads (454
s to build). Release 1.2's patched copy, with the three patches of release 1.2 alone, was
built and run in the same way for comparison.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - check
     - release 1.2 copy
     - release 1.3 copy
   * - twelve Verilator runs
     - 12 of 12 pass (six refresh offsets)
     - 12 of 12 pass (eight offsets)
   * - cycles of the twelve runs
     - 195,204
     - 195,787
   * - reference model's unit tests (``make model``)
     - 14 pass (the model is unchanged)
     - 14 pass
   * - ``make function``: design, bench
     - 14 of 14, 20 of 20 (run release-1.2)
     - 14 of 14, 20 of 20
   * - line and branch coverage
     - 99.769%, 99.045%
     - 99.769% (865 of 867), 99.045% (311 of 314)
   * - mutants, default draw
     - 30 of 30, control 20 of 20
     - 30 of 30, control 20 of 20
   * - ``make reset-x-rtl`` (four-state reset check of the RTL)
     - CHECK PASS
     - CHECK PASS, 700 cycles after release, 3 reads of ``COMMIT``, 11 DRAM
       commands
   * - DFI busy, idle read latency
     - 79.4%, 5 cycles
     - 79.4%, 5 cycles

The registers run of the release 1.3 copy prints every offset of the refresh
check::

  [12368] refresh meets read: handshake at D - 7, ACT at D + -2, REF at D + 24
  [12669] refresh meets read: handshake at D - 6, ACT at D + -1, REF at D + 25
  [13001] refresh meets read: handshake at D - 5, ACT at D + 31, REF at D + 13
  [13301] refresh meets read: handshake at D - 4, ACT at D + 31, REF at D + 13
  [13601] refresh meets read: handshake at D - 3, ACT at D + 31, REF at D + 13
  [13901] refresh meets read: handshake at D - 2, ACT at D + 31, REF at D + 13
  [14201] refresh meets read: handshake at D - 1, ACT at D + 31, REF at D + 13
  [14501] refresh meets read: handshake at D - 0, ACT at D + 31, REF at D + 13

These are the cycles that run bench-stop-01 expects for every offset. Its
check agrees with the fix, and no line of it needed a change.

Latency against the bounds
--------------------------

The latency run drives mixed traffic at the bench's ``RATE`` and ``BURST``
for 6,000 cycles with refreshes at 1092, and checks every atom's wait from
the first edge at which its head is eligible to its ACT against the
specification's bound (section Latency bound). The chains run checks the
safety processor's read turnaround, idle and loaded with a refresh, and the
workload run the idle read latency.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - figure (run)
     - bound
     - release 1.2
     - release 1.3
   * - safety processor, worst head wait (latency)
     - 55
     - 31
     - 44
   * - display, worst head wait (latency)
     - 113
     - 59
     - 56
   * - camera, worst head wait (latency)
     - 245
     - 94
     - 94
   * - ADAS, worst head wait (latency)
     - 587
     - 269
     - 269
   * - CPU, worst head wait (latency)
     - 2,041
     - 689
     - 689
   * - safety read turnaround, idle (chains)
     - 35
     - 35
     - 35
   * - safety read turnaround, loaded (chains)
     - 85
     - 78
     - 78
   * - idle read latency (workload)
     - 6
     - 5
     - 5

Every figure is within its bound on both copies. The two copies differ only
in when picks stop before a refresh, so the safety processor's longer worst
wait (44 against 31 cycles) is a pick held for a refresh that the old
timing let through. The bounds were confirmed by the model's search on
that timing.

Gate description
----------------

``eco/refresh_stop.gates`` makes the change on release 1.2's layout with
three spare cells and one moved pin. The base forms one net (the output of
``_15841_``) for a count of 3 or less and uses it both for the pick request
(``_15842_/D``) and for ``refresh_expire`` (``_16148_/B``). The description
rebuilds a count of 5 or less from the same terms of the base's comparison
(``_15837_/Y``, ``_15838_/Y`` and ``_15839_/Y``, which hold ``st_init_done`` and bits
15 to 4 at 0) and bits 3 to 1 of the counter, with a NAND3, an OR2 and an
A21OI. It moves ``_15842_/D`` alone onto the new net, so ``refresh_expire``
keeps the base's gates and nets. No base input is re-tied.

A script applied the description to release 1.2's netlist (``6_final.v``).
It took the spare that the ECO stage's rule picks, with cell centres
standing for pins. The equivalence checker compared the result with the
synthesis of the patched copy (``make eco-synth``), as the project's check
does: scan_en and test_mode held at 0, scan_out taken off both designs, every
clock listed, and both resets held for 4 cycles.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - netlist against the synthesis of the release 1.3 copy
     - result
   * - release 1.2 with ``eco/refresh_stop.gates`` applied
     - equivalent (exit 0), in under a minute
   * - release 1.2 as released
     - no answer (exit 2) after its 508 s search. No trace was found,
       because the two differ only after ``INIT_DONE``, hundreds of cycles
       from reset
   * - release 1.2 with a two-gate form (A21OI onto ``_15841_/D``, OR2 onto
       ``_16148_/A_N``), which rewires ``refresh_expire`` too
     - equivalent (exit 0). It was kept as a second choice and not committed

The spares picked are ``spare_north4_nand3_0``, ``spare_north4_or2_0`` and
``spare_north4_a21oi_0``, at 161, 115 and 102 um from the centres of their
pins (limit 450 um). The new branches add about 1.2 mm of wire. The floorplan
check on release 1.2's DEF, with those three spares marked in use, still finds
24 free logic gates within 450 um of every register, the expected change.
OpenSTA on release 1.2 at the slow corner in func gives +3.952 ns for the
routed path through ``_15842_/D``. With placement estimates, the change takes
that path from +3.682 to +2.417 ns, and the worst ends at ``pick_req`` and
``seq_apply_ok`` stay at +2.618 and +2.003 ns. These are estimates before
layout.

Not run
-------

The layout of release 1.3 was not made here, so the routed timing, the
frozen and equivalence checks of the sign-off, and the layers changed are
not measured. Gate-level simulation, the simulator's four-state bench runs
and the mutants with other seeds were not run on the new copy. The lock
check of ``make function`` had nothing to compare in this build
(N/A). The equivalence result against release 1.2 as released is no answer,
not a difference found, so that check was not seen to fail here. The
latency figures come from the bench's own traffic, not the model's worst
case.
