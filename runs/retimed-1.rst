retimed-1: the ``[[retimed]]`` entries narrowed to the registers that fail name pairing
=====================================================================================

Cause
-----

The top's entry covered every register of both combiners' weight units (``u_rx*_comb.u_weight.*``),
and the branch's every register of the pilot rotator (``u_pilot.u_rotator.*``). Both were wider than
the registers that the sign-off ``rtl`` check actually fails to pair by name, so a real mismatch in
the rest of those units would have been waived.

Run
---

``signoff run ... --only rtl`` on the synthesized netlists of commit 7686711, first with a copy of each
configuration that had no ``[[retimed]]`` entry at all. The failing points, grouped by register:

.. list-table::
   :header-rows: 1

   * - level
     - registers that fail without an entry
     - kind
   * - top
     - ``u_rx*_pt.u_sincos.valid_stage`` (6 bits each, and bit 7 only in the netlist)
     - merged, next states differ
   * - top
     - ``u_rx*_comb.u_weight.state`` (3), ``count`` (4), ``accumulator`` (29), ``cos_value`` (16),
       ``sin_value`` (16)
     - unmatched
   * - branch
     - ``u_pilot.u_sincos.valid_stage`` (6, and bit 7 only in the netlist), ``u_pilot.sincos_valid``,
       ``u_pilot.read_slot``
     - merged
   * - branch
     - ``u_pilot.u_rotator.step`` and ``product_step`` (4 each), ``hold_i``, ``hold_q``,
       ``operand_a`` (10 each), ``hold_cos``, ``hold_sin``, ``operand_b`` (16 each)
     - unmatched

The top failed 148 of 5,295 registers and the branch 90 of 5,796. Every other register of the weight
units (``gain_a``, ``phase_a``, ``dirty``, ``start``, ``total`` and the rest) and of the rotator
(``sum_step``, ``last_step``, ``product_low``, ``product_high``, ``product``, ``acc_i``, ``acc_q``)
pairs by name and is now compared.

Result
------

With the entries listing exactly these registers, the check passes at both levels:

::

  vfe_branch  PASS  rtl  7 of 7 items passed, 359 s
              note: not a full proof: 202 of 18084 compare points rest on 20000 random cycles
  vfe_top     PASS  rtl  7 of 7 items passed, 658 s
              note: not a full proof: 253 of 16137 compare points rest on 20000 random cycles

The registers that stay listed are covered by the equivalence proof of the final netlists
(``make equivalence-branch``, ``make equivalence-top``).
