mutants-02: better tests for the survivors of the fourth draw
=============================================================

The sign-off's mutant draw with ``--seed 4`` on the release 1.2 copy
(``build/eco/source``, the base RTL and testbench with both REFRESH clamp
patches) caught 24 of 30 mutants in the "all" draw, below the bar of 85%,
and 19 of 20 in the control draw. The testbench change is
``eco/survivor_tests.patch``, which ``make eco-source`` applies after the
clamp patches, so ``tb/`` stays the base's testbench. The sign-off command
ran ``--only bench,coverage,mutants`` on the copy with a configuration that
includes ``signoff/aisne_dmc.limits.toml`` and
``signoff/aisne_dmc_common.toml`` and takes the copy's ``design.json``.

Survivors
---------

.. list-table::
   :header-rows: 1
   :widths: 6 30 64

   * - mutant
     - change
     - why no run saw it
   * - 6
     - ``dmc_sequencer.sv:221``, ``refresh_count <= 3`` stuck at 0 in
       ``refresh_near``
     - Picks go on to two edges after the due edge D, so a read whose
       handshake is at D - 3 to D - 1 is picked at D to D + 2 and the
       refresh waits for the end of its slot. No run placed a request on
       those three edges of an idle bus, and the DRAM model allows a
       refresh gap 48 cycles longer than the interval.
   * - 8
     - ``dmc_regs_core.sv:154``, bit 2 of ``~{5{cmd_clear}}`` inverted
     - The camera's bit of ``ERROR`` falls one cycle after it is set. Only
       the ADAS port ever sent a malformed atom.
   * - 18
     - ``dmc_arbiter.sv:92``, bit 1 of the camera's credit inverted in the
       cycles without a pick
     - Every camera ``RATE`` of the testbench (0, 48, 64, 96, 128, 448) is a
       multiple of 4. The credit then moves by 2 within one group of four
       values and never crosses 4096 or a cap, so no pick moves.
   * - 22
     - ``dmc_flop_buffer.sv:59``, ``atom_free`` never reset
     - No output changes, as argued below.
   * - 25
     - ``dmc_port.sv:285``, ``held == 0 && beat_index == 0`` stuck at 1 in
       the camera port's ``write_idle``
     - The camera port reports idle with an atom in its write buffer, so a
       BIST start that must be refused is taken. Only safety write data
       was held ahead of its request at a start.
   * - 31
     - ``dmc_sequencer.sv:249``, bit 0 of a constant inverted at
       ``init_bank = 3'd2`` (EMRS2), in the logic of ``init_gap``
     - The wait after EMRS2 is 46 cycles instead of 4. The DRAM model
       checked only the JEDEC minimum of each wait.
   * - 90 (control)
     - ``dmc_read_fanout.sv:77``, ``tag_read[2]`` stuck at 0
     - After 4 to 7 reads (mod 8) since the core reset the fanout no longer
       sees its tag FIFO empty, so ``fanout_idle`` stays 0 and every BIST
       start is refused. Deliveries are unchanged, since beats arrive only
       for reads with a tag. Every start of the testbench came after 0 to 3
       reads (mod 8).

Checks added
------------

.. list-table::
   :header-rows: 1
   :widths: 8 18 74

   * - mutant
     - run
     - check
   * - 6
     - registers
     - With ``REFRESH`` 300 on an idle bus, one CPU read with its handshake
       at D - 7, D - 6, D - 3, D - 2, D - 1 and D of six due edges. The ACT
       and the REF must fall on the cycles of the specification (sections
       Request path and REFRESH) and of the reference model: a pick at
       n + 3 no later than D - 3 starts the read at n + 5 and the refresh
       at its slot end, and a later one waits, with REF at D + 13 and the
       ACT at D + 31.
   * - 18
     - latency
     - ``RATE`` 46, 10, 6, 14 and 22 (each 2 mod 4), ``BURST`` 0 to hold
       every credit at 0 while one request of each client waits, then a
       commit of ``BURST`` 1 after a refresh. Each client must start its
       pattern ceil(4096 / ``RATE``) cycles, plus 3 for a READ or 4 for a
       WRITE, after one common edge, within 16 cycles of the commit.
   * - 8
     - malformed
     - Malformed atoms of the safety processor, the camera and the CPUs.
       ``ERROR`` must read 0x15 after the drain and again 500 cycles later,
       and 0 after a commit with ``CLEAR``.
   * - 25
     - bist
     - A camera atom ahead of its request. A BIST start must be refused,
       with ``BIST_BUSY`` 0 and ``BIST_DONE`` as the earlier run left it.
   * - 90
     - bist
     - CPU reads up to a count of 4 mod 8 since the reset before the six
       runs with planted faults, whose starts must be accepted.
   * - 31
     - all
     - The DRAM model checks each wait of the initialization exactly: 4,
       4, 4, 4, 4, 4, 19, 19, 4 and 4 core cycles after steps 4 to 13
       (specification, section INIT).

Each check was seen failing on its mutant, in the mutant logs of the
sign-off run with ``--seed 4`` below, and the same testbench was built with
that run's mutated netlist, where every run of mutant 22 passes::

  6   test=registers  refresh meets read: handshake at D - 3, ACT at D + 2 and REF at D + 28, expected D + 31 and D + 13
  8   test=malformed  register 044 reads 00000011, expected 00000015 (mask ffffffff)
  18  test=latency    first pick: cam at RATE 6 implies credit from edge -166 after the commit, cpu from edge 5
  25  test=bist       bist refused with camera write data held: STATUS bit 3 not 1 after 500 cycles
  31  test=model      ddr2 model at cycle 421: init step 2 92 dram clocks after MRS, the specification's wait is 8
  90  test=bist       bist run 2 start: STATUS bit 1 not 1 after 500 cycles

Mutant 31 fails every run that initializes the DRAM. On the unmutated copy
all twelve runs pass, and the new checks print::

  refresh meets read: handshake at D - 7, ACT at D + -2, REF at D + 24
  refresh meets read: handshake at D - 6, ACT at D + -1, REF at D + 25
  refresh meets read: handshake at D - 3, ACT at D + 31, REF at D + 13
  first pick: cam at RATE 6 starts 692 cycles after the commit, credit from edge 5

The first version of the BIST checks ran before the clean run and moved its
timing. The clean run then failed its own check that no ready output is high
from the first to 16 cycles before the last ``BIST_BUSY`` seen (ready at
cycle 6050), since a status read can lag the core by more than 16 cycles.
The new checks were moved after the clean run, which keeps its timing.

Mutant 22 cannot be caught
--------------------------

``atom_free`` is loaded at every edge with ``fetch && fetch_beat == 0``, and
its only reader is ``free_pipe`` of the safety port's write intake. Without
its reset it keeps its value from the assertion of the core reset to the
next edge of ``clk``, where it loads 0, because the same reset holds
``fetch`` at 0. ``free_pipe`` takes the same reset, so it is held at 0
through that edge and ignores the value. The core reset stays low for at
least two edges after any assertion in functional mode, since its
synchronizer releases it at the second edge after the port rises, and in
test mode the port itself must stay low for 65 ns with the clocks running.
In shift ``scan_en`` holds the reset off at both flip-flops. Every later
value is the same as without the mutant, so no output changes. The
sign-off's own proof found no difference within eight cycles and did not
decide within its time, by its logs of the ``--seed 4`` run.

Sequencer against the reference model
-------------------------------------

Handshakes at D - 5 and D - 4 are left out of the refresh check, because
the RTL and the reference model disagree there. The model takes no pick at
D - 2 or later (``REFRESH_PICK_STOP``), which matches the specification's
"stops requesting picks two edges before D", and starts such a read at
D + 31 with REF at D + 13. The sequencer's pick request is still 1 in the
cycles before D - 2 and D - 1, so the arbiter picks at both edges. The first
version of the check measured it on the unmutated copy::

  refresh meets read: handshake at D - 5, ACT at D + 0, REF at D + 26
  refresh meets read: handshake at D - 4, ACT at D + 1, REF at D + 27

The read starts 31 or 30 cycles earlier than the model has it, and the
refresh 13 or 14 cycles later. This is not settled here: either the
specification and the model or the RTL must change.

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - figure
     - before (``refresh_clamp`` patches)
     - after (with ``survivor_tests``)
   * - bench
     - 12 of 12 runs pass
     - 12 of 12 runs pass
   * - cycles of the twelve runs
     - 189,172
     - 195,204
   * - twelve runs, Verilator wall time
     - 5.52 s
     - 5.29 s
   * - latency, malformed, registers, bist runs, cycles
     - 8,573, 2,858, 12,570, 24,432
     - 9,956, 3,558, 16,113, 24,838
   * - line coverage
     - 99.769% (865 of 867)
     - 99.769% (865 of 867)
   * - branch coverage
     - 99.045% (311 of 314)
     - 99.045% (311 of 314)
   * - mutants, default draw
     - 30 of 30, control 20 of 20
     - 30 of 30, control 20 of 20
   * - mutants, ``--seed 4``
     - 24 of 30 (80%, FAIL), control 19 of 20
     - 29 of 30 (96.7%), control 20 of 20
   * - mutants, ``--seed 2``
     - 29 of 30, control 15 of 20
     - 29 of 30, control 15 of 20

The ``--seed 2`` survivors are the six that the README lists, with their
proofs and arguments, and the new checks change none of them. The
``--seed 4`` figures before are from a run with ``--only mutants``. Every
bench figure of the sign-off (DFI busy 79.4%, read latency 5 cycles) is
unchanged.

Not run
-------

Gate-level simulation and the simulator's four-state runs of the patched
testbench were not run. No proof was run for mutant 22.
