The observing SRAM wrappers against release 1.1, and their bench
================================================================

The SRAM wrappers of commit a7b6912 add a compaction of the macro's inputs
that ``rdata`` captures while ``test_mode`` is high. Three runs check them.

Equivalence with release 1.1
----------------------------

``make prove-release`` proves each of the three wrappers equal to its RTL at
commit 083fa5a (release 1.1) with ``test_mode`` at 0. The proof tool takes no
RTL as its second design, so each wrapper is synthesized once with its
registers kept by name, and that netlist is proved equal to the revised RTL
for every input and to the release RTL with ``test_mode`` at 0. All six
proofs ended EQUIVALENT in 3.2 s. A copy of the two-port wrapper whose read
data takes one compaction bit (``rdata <= dout ^ observed[0]``) was refused
(NOT-EQUIVALENT, exit 1). Both targets run in CI.

Sign-off's own equivalence proves the final netlist equal to the revised RTL
with ``scan_en`` and ``test_mode`` at 0, so it does not reach the compaction.
The netlist simulations and the pattern set test it.

Wrapper bench
-------------

``tests/observe`` drives one wrapper of each kind with random inputs. With
``test_mode`` high it checks ``rdata`` in every cycle against a model of the
compaction written from its table in the specification (Memories), which gives
each input its bit position explicitly, and with ``test_mode`` low it checks
reads against a shadow memory, before and after each test-mode round. Three
seeds run in Verilator and three in the simulator: 6 of 6 passed. A copy of
the bench whose model takes the tie net for low failed all 6 runs. Of 22
faults planted by hand in the new logic (an XOR turned OR, wrong bit
positions, a gated enable read in place of the ungated one, tie nets read
wrong, the leak above, faults of ``read_last``), 20 failed every run. The two
that passed change only tied pins that the kit's behavioural SRAM model
ignores (the two-port macro's ``A_WEN`` tied high, ``A_DLY`` tied low). The
release proof refuses both.

Mutants
-------

The sign-off run of flow-17 caught 27 of 30 mutants. Two survivors are those of
``runs/verif-04-mutant-survivors.rst``. The third lies in the new logic::

  survivor 17 (all): rtl/macro_observe.sv:17: 'not' stuck at 0 in
    'observed[i % WIDTH] ^ macro_inputs[i]', in the logic of u_core.u_spec_l.u_observe.observed

It survives because the chip bench keeps ``test_mode`` low, as it must. The
sign-off command takes an extra bench only of the chip's own top, and a
chip-level bench with ``test_mode`` high would see ``rdata`` only through
behaviour that no document specifies, so the wrapper bench is the better
test. Both forms of the mutant (``~observed & input`` and ``observed &
~input``) were applied to a copy of ``macro_observe.sv`` and run through the
wrapper bench: each failed 6 of 6 runs (``rdata a7040034, expected
a7470611`` and ``rdata 00000000, expected a7470611``, two-port wrapper,
first test-mode round). The sign-off check itself still counts the mutant
as a survivor, which stays listed.
