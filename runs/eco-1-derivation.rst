ECO derivation of revision B
============================

Revision B's RTL (``eco/grid_sum/rtl.patch`` on release 2.0's ``rtl/``) was
synthesized with release 2.0's script (``make eco-synth``), and
``flow/eco/derive.py`` compared that netlist with the netlist of release 2.0's
routed database ahead of fill (``results/10_eco.odb`` of the release build,
DEF md5 of the filled layout 1eaa0b5a).

How the edit is found
---------------------

Both netlists are flattened and simulated with random words, 12,288 vectors a
comparison in thirds of even, sparse and dense bits. Every register output,
macro output and pad gets the same random value in both netlists by its name,
and ``scan_en``, ``test_mode`` and every scan enable are held at 0. A register,
macro or pad input whose value differs between the two is a changed pin; a
register that only the new synthesis has is new.

Each changed pin is rebuilt from start nets. A net of the new synthesis whose
values equal a start net's (or their complement, through one inverter) is
taken from the start. Where the change is one term that the new synthesis has
as a net of its own, the pin takes its start net ORed or XORed with it.
Otherwise the gates of the new cone that have no counterpart are copied. The
start cells that lose their last load are dead and are removed. The patched
start netlist is then compared with the new synthesis at every observed pin on
vectors of another seed, and any difference fails the derivation
(``make eco-derive-refuses`` drops one changed pin and sees it refused).

Result
------

From ``build/eco/grid_sum/derive/derivation.rpt``::

  vectors 12288 a comparison, seeds 1 and 2
  new flops 30
  changed registers 32
  changed pins 32: 30 by cone, 1 by or, 1 by xor
  cells added 517 (bound 700)
  cells removed 200 (bound 225)
  start registers without a counterpart 0
  observed pins that differ after the edit 0 of 16063

.. table:: Cells of the edit by unit

   ============ ======= =========================================================
   unit         added   what
   ============ ======= =========================================================
   u_combine    274     30 grid sum flops (sg13g2_sdfrbpq_1), pair adder and accumulator
   u_regfile    241     the read multiplexer of reg_rdata[29:0], copied whole
   u_tap        2       one XNOR and one NAND for the IDCODE capture bits 29:28
   ============ ======= =========================================================

The changed registers are ``reg_rdata[29:0]`` (the new read term, with ID bits
1:0 in bits 0 and 1) and ``dr_shift[29:28]`` (the IDCODE capture). Synthesis
built the register file's read multiplexer afresh, and no net of it equals a
start net or carries the 0x0A term alone, so the 30 bits were copied whole and
the start's multiplexer, 199 cells and one fanout buffer, became dead. The two
IDCODE bits each took a single gate on their start logic.

Bounds
------

The bounds were written into ``mk/eco.mk`` (``ECO_MAX_ADDED``,
``ECO_MAX_REMOVED``) and into the ECO's sign-off goals from this derivation,
before the first complete layout run:

- cells added at most 700: the 517 cells of the edit, one clock leaf buffer and
  a third more for repair of the new nets;
- cells removed at most 225: the 200 dead cells and a tenth more for scan
  buffers that the restitch may free;
- cells moved: none.

The restitch was later made to remove the buffers and inverters of old scan
paths that it leaves without a load (run record eco-2), which the macro-input
observation check requires. That removed 38, so 238 removals exceeded the
bound of 225 in that run. The removal bound was then restated at 260 (the
200 dead cells and 60 for freed scan paths) before the run that is signed
off, and both bounds stand in ``mk/eco.mk`` and
``signoff/pinafore_grid_sum.toml``. The bound on added cells did not change.

An earlier derivation, before the OR and XOR terms were tried, gave 517 cells
added and 202 removed.

Proof
-----

The first complete ECO layout failed sign-off's equivalence check on 13
``reg_rdata`` bits (run record eco-2): random simulation had matched 13
``block_count`` bits to XORs of them with the counter's carry, which differ
only when the 14 bits below are all ones. The derivation now keeps every start
net of equal signature as a candidate, prefers a register's own output, and
proves with Yosys' SAT command, on a miter of the two cones, every match (365)
and every changed or new pin (122). A match or term that the proof refuses is
replaced in a further round; the signed-off edit was proved in its first
round::

  proved by the solver in round 1: 365 matched nets and 122 changed or new pins

What the proof covers
---------------------

The derivation's own proof covers the cones of the changed pins in the start
netlist, not the layout. The layout's netlist is proved by the sign-off
command's equivalence checks (against the new synthesis and against the
patched RTL) and by the project's own equivalence run of the final netlist
(``checks-final``).
