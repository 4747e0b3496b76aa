bench-clamp-01: testbench for the REFRESH clamp
===============================================

Release 1.2 clamps ``REFRESH``: a write stores the lower of ``INTERVAL`` and
1092 (interface, Registers, REFRESH). The testbench change is
``eco/refresh_clamp_bench.patch``, which ``make eco-source`` applies with
``eco/refresh_clamp_rtl.patch`` to the copy in ``build/eco/source``, so
``tb/`` stays the base's testbench. The patched testbench ran in Verilator
against the release 1.1 RTL and against the patched copy, and the sign-off
command ran ``--only bench,coverage,mutants`` on the copy with a
configuration that is ``signoff/aisne_dmc.toml`` with the copy's
``design.json`` and macro models. ``make function`` on the base gave the
figures it is compared with.

Checks
------

The registers run gains both parts of the clamp. Writes of 1091, 1092, 1093,
0x7FFF and 0xFFFF must read back as 1091, 1092, 1092, 1092 and 1092. Each
write follows a write of 100, so that a write that is dropped instead of
clamped still shows. With the DRAM initialized and the bus idle, 1091 is
written, read back, committed, and the REF commands at the DFI must come
exactly 1091 cycles apart. Then 0xFFFF is written, read back as 1092 and
committed, and the REFs must come exactly 1092 cycles apart. The timing is
that of the specification (section REFRESH). On an idle bus each refresh
starts at D+3 and its REF is at F+10, so consecutive REFs are exactly one
interval apart. A new interval takes effect at the next due edge, so the
first two REFs after a commit are not measured and the next two intervals
are. A REF missing for 1092 + 64 cycles fails the check.

Changed lines
-------------

Line numbers are those of ``tb/tb_aisne_dmc.sv`` after the patch (before it,
where a line was changed). No other file of the testbench changes.

.. list-table::
   :header-rows: 1
   :widths: 16 38 46

   * - lines
     - change
     - reason
   * - 596-601
     - new: the edge of every REF at the DFI (p0, CS#, RAS#, CAS# low, WE# high)
     - the refresh spacing is measured at the DFI
   * - 739-760
     - new: ``check_refresh_spacing``
     - two intervals measured after a commit, as above
   * - 1573-1574, 1587-1592
     - new: the five writes and their read-back values
     - the clamp's stored value
   * - 1596 (1557)
     - the field-width check (0xFFFF_FFFF written) expects 1092, not 0x0000_FFFF
     - the clamp
   * - 1597-1598, 1630, 1659 (1558-1559, 1591, 1620)
     - the read-write value of ``REFRESH`` is 0x0434, not 0x1234
     - 0x1234 (4660) is above the clamp and reads back as 1092, so these
       three checks failed on the patched copy. 0x0434 (1076) is below the
       clamp and differs from the reset value, so the read-write check and
       the checks that unmapped and refused writes leave ``REFRESH`` as it
       was keep their meaning
   * - 1688-1700
     - new: the two applied intervals, then a core reset
     - the capture section that follows commits ``INIT`` again, which the
       interface allows only after a core reset
   * - 2055, 2123-2126
     - the model run waits for a REF before the commit that starts the case
     - the case's refresh of 65535 is now stored as 1092, so a refresh fell
       inside the replay and 16 of 48 patterns moved. The case takes 873
       cycles from the commit to its last pattern, so it fits between two
       refreshes if it starts right after one (specification, Reference
       model). ``tests/cases`` is unchanged

Release 1.1 RTL
---------------

The patched testbench against the release 1.1 RTL (``rtl/``, unchanged since
d72438e). Eleven runs pass. The registers run fails, with the read-back of
1093, 0x7FFF and 0xFFFF, the field-width check, the read-back before the
commit and the 1092 spacing. The run was repeated with
``+verilator+error+limit+100`` so that it goes on past the first failure::

  BENCH FAIL: register 008 reads 00000445, expected 00000444 (mask ffffffff) (cycle 195)
  BENCH FAIL: register 008 reads 00007fff, expected 00000444 (mask ffffffff) (cycle 220)
  BENCH FAIL: register 008 reads 0000ffff, expected 00000444 (mask ffffffff) (cycle 246)
  BENCH FAIL: register 008 reads 0000ffff, expected 00000444 (mask ffffffff) (cycle 262)
  [5992] refresh interval 1091: REF 1091 cycles after the one before
  BENCH FAIL: register 008 reads 0000ffff, expected 00000444 (mask ffffffff) (cycle 6009)
  BENCH FAIL: refresh interval 1092: no REF at the dfi for 1157 cycles (cycle 8239)
  BENCH FAIL: 6 errors, first: register 008 reads 00000445, expected 00000444 (mask ffffffff)

The read-back of 1091 and 1092 and the 1091 spacing pass on release 1.1 by
design, since it stores every value as written. They check that the clamp
leaves smaller values alone. The read-back of 1091 was seen to fail on a
mutant that lowers the clamp's bound (below), but the spacing check at 1091
has not been seen to fail. The model run passes on release 1.1 and takes 67,033 cycles there,
since it waits 65,535 cycles for its REF.

The patched RTL with only the field-width change and the new checks failed
the registers run on the three 0x1234 checks (``register 008 reads
00000444, expected 00001234``) and the model run (``model comparison: 16
patterns differ from the reference model``). These failures are why the other
two changes above were made.

Patched copy
------------

The sign-off command's ``--only bench,coverage,mutants`` on
``build/eco/source`` passed every run, and ``--only design`` passed on the
copy's ``design.json``. The other runs keep their cycle counts
and every bench figure of the base, including DFI busy 79.4% and read latency
5 cycles.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - base (``make function``)
     - patched copy
   * - bench
     - 12 of 12 runs pass, 53 s
     - 12 of 12 runs pass, 57 s
   * - registers run, cycles
     - 3,231
     - 12,570
   * - model run, cycles
     - 1,919
     - 2,589
   * - twelve runs, Verilator wall time
     - 3.76 s
     - 4.34 s
   * - line coverage
     - 99.769% (864 of 866)
     - 99.769% (865 of 867)
   * - branch coverage
     - 99.038% (309 of 312)
     - 99.045% (311 of 314)
   * - mutants, all
     - 30 of 30 caught
     - 30 of 30 caught
   * - mutants, control
     - 20 of 20 caught
     - 20 of 20 caught

The registers run prints the measured spacing::

  [5992] refresh interval 1091: REF 1091 cycles after the one before
  [10359] refresh interval 1092: REF 1092 cycles after the one before

Mutants
-------

The default draw places no mutant in the clamp, so the draw was repeated on
the patched copy with ``--seed`` 3 and 6 to 9. Three of the clamp's mutants
were drawn, and the registers run caught each one:

.. list-table::
   :header-rows: 1
   :widths: 10 50 40

   * - seed
     - mutant
     - first failure
   * - 3
     - bit 10 of the constant in ``apb_pwdata[15:0] > REFRESH_DEFAULT``
     - register 008 reads 00000444, expected 00000443
   * - 7
     - ``apb_pwdata[15:0] > REFRESH_DEFAULT`` stuck at 0
     - register 008 reads 00000445, expected 00000444
   * - 8
     - bit 1 of the clamped constant in the multiplexer
     - register 008 reads 00000446, expected 00000444

The bound of 68 in seed 3 clamps the write of 1091, the comparison stuck at
0 in seed 7 stores 1093 as written, and seed 8 stores 1093 as 1094. No
clamp mutant survived. With ``--seed 4`` the "all" draw catches 24 of 30
on the patched copy and on the base alike, with the same survivors in the
sequencer, arbiter, ports and buffers, none of them in the clamp. The bar
applies to the default draw.

Not run
-------

Gate-level simulation of the patched copy was not run here, because it needs
the synthesized netlist of the change; the release run's gate-level check ran
every bench run on the release netlist (runs/release-1.2.rst). The
simulator's four-state runs (tools/README.rst), with the patched RTL and
testbench of ``make eco-source`` at the release 1.2 commit, survivor tests
included, passed all twelve runs (``BENCH PASS``); the registers run read
REFs 1092 cycles apart there as well.
