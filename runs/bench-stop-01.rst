bench-stop-01: refresh check at every handshake offset
======================================================

The refresh-meets-read check of the registers run now places a CPU read
with its handshake at each of D - 7 to D, eight offsets, where D is the
edge at which a refresh falls due. Run mutants-02 had left D - 5 and D - 4
out, because the sequencer picks those reads at D - 2 and D - 1. The change
is ``eco/refresh_stop_bench.patch``, which ``eco/series`` lists for release
1.3 after the three patches of release 1.2, so ``tb/`` stays the base's
testbench. Only the check's offsets and its comment change. The expected
cycles are computed as before, from the handshake and D.

Expected cycles
---------------

A read with its handshake at n is picked at n + 3 and starts at n + 5
(specification, section Request path). The sequencer stops requesting picks
two edges before D, and the refresh then starts at D + 3 with its REF ten
cycles later (specification, section REFRESH), so a read whose pick would
fall at D - 2 or later waits for the refresh slot of 28 cycles and starts at
D + 31. A read picked at D - 3 or earlier moves the refresh start to the
end of its slot, S + 16. The reference model (``REFRESH_PICK_STOP`` of 2,
``REFRESH_DUE_TO_START`` of 3), run with one CPU read at each offset and
``REFRESH`` 300, gives the same cycles.

.. list-table::
   :header-rows: 1
   :widths: 16 16 16 16 36

   * - handshake
     - pick
     - ACT
     - REF
     - refresh start
   * - D - 7
     - D - 4
     - D - 2
     - D + 24
     - slot end, D + 14
   * - D - 6
     - D - 3
     - D - 1
     - D + 25
     - slot end, D + 15
   * - D - 5 to D
     - D + 28
     - D + 31
     - D + 13
     - D + 3

Release 1.2 RTL
---------------

``make eco-source`` with the four patches of ``eco/series`` built the copy
in ``build/eco/source``, whose RTL is release 1.2's. The twelve runs of
``bench.mk`` were built in Verilator from the copy's RTL, testbench and
macro models, on 4 threads. Eleven runs pass and the registers run fails at
D - 5. Repeated with ``+verilator+error+limit+100`` it goes on to the end
of the run, and fails at D - 5 and D - 4 alone::

  [12368] refresh meets read: handshake at D - 7, ACT at D + -2, REF at D + 24
  [12669] refresh meets read: handshake at D - 6, ACT at D + -1, REF at D + 25
  [12970] refresh meets read: handshake at D - 5, ACT at D + 0, REF at D + 26
  BENCH FAIL: refresh meets read: handshake at D - 5, ACT at D + 0 and REF at D + 26, expected D + 31 and D + 13 (cycle 12970)
  [13271] refresh meets read: handshake at D - 4, ACT at D + 1, REF at D + 27
  BENCH FAIL: refresh meets read: handshake at D - 4, ACT at D + 1 and REF at D + 27, expected D + 31 and D + 13 (cycle 13271)
  [13601] refresh meets read: handshake at D - 3, ACT at D + 31, REF at D + 13
  [13901] refresh meets read: handshake at D - 2, ACT at D + 31, REF at D + 13
  [14201] refresh meets read: handshake at D - 1, ACT at D + 31, REF at D + 13
  [14501] refresh meets read: handshake at D - 0, ACT at D + 31, REF at D + 13
  BENCH FAIL: 2 errors, first: refresh meets read: handshake at D - 5, ACT at D + 0 and REF at D + 26, expected D + 31 and D + 13

The sign-off command's bench check on the same copy (``--only bench``)
fails the registers run with the same first line, and passes the other
eleven runs (15 of 20 items). The path of the log is cut from the first
line::

  fail run/test=registers,seed=1: BENCH FAIL: refresh meets read: handshake at D - 5, ACT at D + 0 and REF at D + 26, expected D + 31 and D + 13 (cycle 12970), after: [12970] refresh meets read: handshake at D - 5, ACT at D + 0, REF at D + 26
  fail clock/scan_clk0: period_ns is 20.0; no run toggled it (null says so)

The items of ``scan_clk1`` to ``scan_clk3`` fail in the same way. Only the
registers run toggles the scan clocks, in its capture section at cycle
14998, and the run stopped at cycle 12970. With the three patches of
release 1.2 alone the same check passed 20 of 20 items, with the same
figures (DFI busy 79.4%, read latency 5 cycles).

Changed lines
-------------

Line numbers are those of ``tb/tb_aisne_dmc.sv`` in the copy after the
patch (before it, where a line was changed). No other file changes.

.. list-table::
   :header-rows: 1
   :widths: 16 40 44

   * - lines
     - change
     - reason
   * - 765 (765-766)
     - the comment names the cycles of D - 7 and D - 6 and says that the
       reads from D - 5 to D wait, where it said that D - 5 and D - 4 were
       left out
     - every offset is checked
   * - 767 (768)
     - the offsets are 7 to 0, eight of them, where they were 7, 6, 3, 2,
       1 and 0
     - D - 5 and D - 4 are the handshakes that the sequencer picks at
       D - 2 and D - 1, which the specification does not allow

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - release 1.2 bench
     - with ``refresh_stop_bench``
   * - refresh offsets checked
     - 6
     - 8
   * - registers run, cycles
     - 16,113
     - 16,715 (to its end)
   * - cycles of the twelve runs
     - 195,204
     - 195,806
   * - bench on the release 1.2 RTL
     - 12 of 12 runs pass
     - 11 of 12, registers fails at D - 5 and D - 4

Not run
-------

The check has been seen failing on release 1.2's RTL only. Its pass is for
the run that adds the RTL patch that stops the pick request.
Coverage, mutants, gate-level simulation and the simulator's four-state
runs were not run with this patch.
