CI and the mutants check
========================

``make ci`` was run in a fresh clone, as root, with ``CI=true`` and an empty ``HOME``, through
``.ci/run``. The model checks and the bench pass. The mutants check fails before it draws a
mutant, because the unmutated design does not pass the workload run:

::

  error run: with no mutant on, run test=workload of pinafore_tb does not pass on the RTL as Yosys
  reads it: BENCH FAIL: test workload, 1 errors, after: ERROR at 11239.517 us: workload: PEAK
  (register 0x08): got 0x15dc2473, expected 0x15dc923b

The mutants check flattens the RTL with Yosys and runs the bench on it in Verilator. The RTL itself
passes in Verilator, and the synthesized netlist passes the same run in the project's simulator. A
flat Yosys reading of the RTL, made by hand, fails in Verilator in the same way (``stride4``: PEAK
0x212c256a against 0x212c9d28) and passes in the project's simulator.

Monitors on both Verilator runs show the front end and the FIFO alike, and the capture writes
different from the first word on (``cap_wdata_u`` 0x010d010d in the RTL, 0x000d000d flat). Bytes
1 and 2 of the capture's ``gathered`` register stay zero. The RTL writes it with a variable part
select, ``gathered[8*step_part +: 8] <= result``, which Yosys writes out as a part select that
starts below bit 0 (``result[-8 +: 24]`` for part 1). Verilator reads such a select as if it
started at bit 0, where the standard and the project's simulator give the byte at bit 8:

::

  r = 8'hab;  o = r[$signed(i) +: 24];
  i = -8:  Verilator 0000ab, the project's simulator xxabxx

So the fault lies between Yosys's output and Verilator, not in the design, and it can hit any
variable part select on the left of an assignment that Yosys writes this way. Writing the byte positions of
``gathered`` by a case on ``step_part`` avoids it. With that change the unmutated runs pass, and
the full draw takes 263 s on 8 cores: 25 of 30 mutants caught over all modules, one short of the
bar, and 16 of 20 in control logic, which passes. The survivors are listed in ``mutants.csv``.

=====================================  ==========================================
Module simulated as written            run with no mutant
=====================================  ==========================================
none                                   fails
``clock_gate``                         fails
``combine``                            fails
``acq_core``                           passes, 20 of 30 top-level mutants caught
=====================================  ==========================================

Keeping ``acq_core`` as written is no fix, since it leaves no mutant inside the core. The scan pins
survive there (``scan_in``, ``scan_en`` and ``scan_out`` stuck or inverted), since no run uses them.

.. table:: Step times, in seconds

   ==============================  =====  ==========================================================
   step                            time   state
   ==============================  =====  ==========================================================
   packages                        5      pass
   model checks                    3      pass
   design and bench                37     pass
   mutants                         263    full draw with the capture fix, 25 of 30
   flow to global placement        15     fails, 3 SPI synchronizer inputs unconstrained in func and mbist
   proof of the stitched netlist   14     pass
   early sign-off run              46     partial, as expected
   floorplan and scan targets      1      pass
   netlist simulations             7      pass
   ==============================  =====  ==========================================================

The steps after the mutants were timed in the same clone with the bench and mutants left out. They
take about two minutes together, so a whole CI run takes about eight minutes once the mutants draw
runs in full.
