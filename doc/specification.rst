MINV specification
==================

MINV is the per-tone 4x4 MMSE matrix inverter of the 802.11n 4x4 baseband. For every tone it takes the
regularized covariance from the channel estimator, a Hermitian 4x4 matrix sent as sixteen real Q1.15
values, and leaves the sixteen real values of its inverse in block floating point in output banks that the
equalizer reads by tone index. The block is one flat level, ``minv``, on IHP SG13G2 at 120 MHz, and the same
layout is signed off at 130 MHz as a second speed grade, ``minv130``. It has four single-port 256x64 input
banks, four two-port 512x32 output banks and about 49,000 placed cells (see Size).

The port-level behaviour, with every port, timing and corner case, is in ``interface.rst``. The bit-exact
reference model is ``model/minv_model.py``. Where this document and the model differ, the model is wrong.

Data flow
---------

The loader writes each tone's two stream beats into one half of the input banks. The sequencer issues one
tone every issue interval from the other half, on a free-running grid. A tone is read from the four input
banks in one cycle into the bank read register. Six multiply-accumulate lanes (``MULTIPLIERS``) then run a
fixed modulo schedule: operands come from the bank read register, the intermediate store and the reciprocal
unit, results go to renormalizers, which write the intermediate store. The reciprocal unit turns the determinant product
into a normalized reciprocal, the lanes scale the sixteen numerators by it, and the packer writes two
128-bit words per tone into the output banks.

.. list-table:: Units
   :header-rows: 1

   * - module
     - function
   * - ``minv_stream_in``
     - AXI4-Stream slave, west port registers, beat assembly, configuration packets and snapshot, malformed packets
   * - ``minv_in_banks``, ``minv_ram_in``
     - four 1P 256x64 macros, load writes, tone reads, bank read register, BIST access
   * - ``minv_sequencer``
     - issue grid, phase counter, packet and tone counters, input and output halves, tone context pipeline
   * - ``minv_operand_mux``
     - input normalizer and normalized read register; both operands of every lane, selected by the schedule from the normalized read register and the store
   * - ``minv_mul_tree``
     - ``MULTIPLIERS`` lanes of a signed 18x18 Booth multiplier with accumulator, the clamp of ``x1``, and the group renormalizers
   * - ``minv_store``
     - 18-bit mantissas and group exponents between multiply levels, as register chains
   * - ``minv_recip``
     - normalizer of the determinant product, seed table, Newton-step glue of ``z0``, ``z1`` and ``rs``, zero and sign
   * - ``minv_packer``
     - output group renormalizer, exponent bias, singular forcing, output words
   * - ``minv_out_banks``, ``minv_ram_out``, ``minv_read_port``
     - four 2P 512x32 macros, port A writes, port B reads, packet list of the read port, east registers
   * - ``minv_bist``
     - north BIST bus, enable sequencing around ``bist_en``, read data return
   * - ``minv_status``, ``minv_reset_sync``, ``minv_clock_gate``
     - status outputs, reset synchronizer with test bypass, clock-gate wrapper

Tone algorithm
--------------

Input values
~~~~~~~~~~~~

A tone is sixteen 16-bit two's-complement Q1.15 values ``v0`` to ``v15``. They hold the upper triangle of
the Hermitian matrix ``A`` as follows. The real diagonal comes first, then each off-diagonal entry as real
part and imaginary part.

.. list-table:: Value order (inputs and results)
   :header-rows: 1

   * - value
     - entry
     - name in the algorithm
   * - v0, v1, v2, v3
     - A00, A11, A22, A33
     - ``a``, ``dd``, ``e``, ``h``
   * - v4, v5
     - A01 (re, im)
     - ``br``, ``bi``
   * - v6, v7
     - A02
     - ``pr``, ``pi``
   * - v8, v9
     - A03
     - ``qr``, ``qi``
   * - v10, v11
     - A12
     - ``rr``, ``ri``
   * - v12, v13
     - A13
     - ``sr``, ``si``
   * - v14, v15
     - A23
     - ``gr``, ``gi``

The matrix is split into 2x2 blocks: ``A11 = [[a, b], [b*, dd]]``, ``A12 = [[p, q], [r, s]]``,
``A22 = [[e, g], [g*, h]]``. The results are the same sixteen positions of ``inv(A)``.

Block inverse
~~~~~~~~~~~~~

With ``d1 = det(A11)``, ``T = adj(A11) A12``, ``S' = d1 A22 - A12^H T`` (``d1`` times the Schur
complement), ``d2 = det(S')``, ``U = T adj(S')`` and ``P = d1 d2``, the inverse is

* top-left block: ``(d2 adj(A11) + U T^H) / P``
* top-right block: ``-d1 U / P``
* bottom-right block: ``d1^2 adj(S') / P``

Every product runs on the lanes as a sum of real products. Each result below is one operation, a signed sum
of one, three or five products, and the multiply levels are the groups of the next section.

.. list-table:: Operations (128 real multiplies)
   :header-rows: 1

   * - level
     - results
     - terms each
     - multiplies
   * - 1
     - ``d1 = a dd - br br - bi bi``; ``T00r = dd pr - br rr + bi ri``, ``T00i = dd pi - br ri - bi rr``,
       ``T01r = dd qr - br sr + bi si``, ``T01i = dd qi - br si - bi sr``, ``T10r = a rr - br pr - bi pi``,
       ``T10i = a ri - br pi + bi pr``, ``T11r = a sr - br qr - bi qi``, ``T11i = a si - br qi + bi qr``
     - 3
     - 27
   * - 2
     - ``S11 = d1 e - pr T00r - pi T00i - rr T10r - ri T10i``,
       ``S22 = d1 h - qr T01r - qi T01i - sr T11r - si T11i``,
       ``S12r = d1 gr - pr T01r - pi T01i - rr T11r - ri T11i``,
       ``S12i = d1 gi - pr T01i + pi T01r - rr T11i + ri T11r``; ``d1sq = d1 d1``
     - 5, 1
     - 21
   * - 3
     - ``d2 = S11 S22 - S12r S12r - S12i S12i``;
       ``U00r = T00r S22 - T01r S12r - T01i S12i``, ``U00i = T00i S22 - T01i S12r + T01r S12i``,
       ``U01r = T01r S11 - T00r S12r + T00i S12i``, ``U01i = T01i S11 - T00r S12i - T00i S12r``,
       ``U10r = T10r S22 - T11r S12r - T11i S12i``, ``U10i = T10i S22 - T11i S12r + T11r S12i``,
       ``U11r = T11r S11 - T10r S12r + T10i S12i``, ``U11i = T11i S11 - T10r S12i - T10i S12r``;
       ``W22 = d1sq S22``, ``W33 = d1sq S11``, ``W23r = -d1sq S12r``, ``W23i = -d1sq S12i``
     - 3, 1
     - 31
   * - 4
     - ``P = d1 d2``;
       ``N00 = d2 cd + U00r T00r + U00i T00i + U01r T01r + U01i T01i``,
       ``N11 = d2 ca + U10r T10r + U10i T10i + U11r T11r + U11i T11i``,
       ``N01r = -d2 cbr + U00r T10r + U00i T10i + U01r T11r + U01i T11i``,
       ``N01i = -d2 cbi + U00i T10r - U00r T10i + U01i T11r - U01r T11i``;
       ``M02r = -d1 U00r`` and likewise ``M02i``, ``M03r``, ``M03i`` from ``U01``, ``M12r``, ``M12i`` from
       ``U10``, ``M13r``, ``M13i`` from ``U11``
     - 1, 5
     - 29
   * - 5 to 8
     - Newton steps: ``y0 = m x0``, ``x1 = x0 z0``, ``y1 = m x1``, ``x2 = x1 z1``
     - 1
     - 4
   * - 9
     - the sixteen results: each numerator times ``rs``
     - 1
     - 16

``ca``, ``cd``, ``cbr`` and ``cbi`` are the entries ``a``, ``dd``, ``br`` and ``bi`` of ``A11``, copied from
the bank read register into the level-1 group without a multiply, because the bank read register is
overwritten one issue interval after the read. The results map to the value order as follows: v0 from
``N00``, v1 from ``N11``, v2 from ``W22``, v3 from ``W33``, v4 and v5 from ``N01r`` and ``N01i``, v6 to v13
from ``M02r`` to ``M13i`` in order, v14 and v15 from ``W23r`` and ``W23i``.

Number formats
--------------

Values and exponents
~~~~~~~~~~~~~~~~~~~~

An intermediate is an 18-bit two's-complement mantissa ``m`` under a group exponent ``E``, with the value
``m * 2^E``. Exponents are 10-bit two's complement. The model asserts that every exponent of a tone stays
within -512 to 511, and the ranges of the test cases stay well inside.

Input renormalization
~~~~~~~~~~~~~~~~~~~~~

The tone is first scaled by a power of two so that its largest value fills 16 bits:
``k = 15 - max_i bl(v_i)``, from 0 to 15, and value ``i`` enters the lanes as ``v_i * 2^k`` under
``E0 = -15``. The packer scales the results back by ``2^k``. Without this step the copies, at the scale of
the inputs, would set K1's exponent against products at its square, and every level-1 result would lose one
bit for each halving of the input scale.

A product of two operands under ``Ea`` and ``Eb`` is the exact integer product under ``Ea + Eb``. Every term of
one operation has the same exponent, by the choice of groups below, so a sum is the exact integer sum. The
accumulator is 40 bits wide, which holds any sum of five 18x18 products.

Group renormalization
~~~~~~~~~~~~~~~~~~~~~

After every multiply level the results are renormalized in groups. A group's members share one exponent. A
member ``i`` arrives as the exact integer ``r_i`` under its raw exponent ``R_i``, and

* ``bl(r)`` is the least ``n >= 0`` with ``-2^n <= r < 2^n``,
* the group exponent is ``E = max_i(R_i + bl(r_i)) - 17``,
* each mantissa is ``m_i = sat18(rne(r_i * 2^(R_i - E)))``.

``rne`` rounds to the nearest integer with ties to even, and is exact where ``R_i >= E``. ``sat18`` limits
to -131072 to 131071 (only a positive round-up can reach 131072). A group of zeros takes
``E = max_i(R_i) - 17`` and zero mantissas.

.. list-table:: Groups
   :header-rows: 1

   * - group
     - members
     - raw exponent
   * - K1
     - ``d1``, ``T00r`` to ``T11i``; ``ca``, ``cd``, ``cbr``, ``cbi``
     - ``2 E0`` for products, ``E0`` for the copies
   * - K2
     - ``S11``, ``S22``, ``S12r``, ``S12i``; ``d1sq``
     - ``E1 + E0`` for ``S'``, ``2 E1`` for ``d1sq``
   * - K3
     - ``d2``; ``U00r`` to ``U11i``
     - ``2 E2`` for ``d2``, ``E1 + E2`` for ``U``
   * - KN
     - ``W22``, ``W33``, ``W23r``, ``W23i``; ``N00``, ``N11``, ``N01r``, ``N01i``, ``M02r`` to ``M13i``
     - ``2 E2`` for ``W``, ``E3 + E1`` for ``N`` and ``M``
   * - KO
     - the sixteen results
     - ``EN + Er``

The groups are the smallest that keep every sum's terms under one exponent, with two exceptions. ``S'`` adds
``d1 e`` to ``pr T00r``, so ``d1`` and ``T`` share K1. The level-4 numerators add ``d2 cd`` to ``U00r T00r``,
so ``d2`` shares K3 with ``U`` and the copies share K1 with ``T``. A larger group would wait longer for its
last member.

The exceptions avoid renormalizers whose stages would be far shorter than half the clock period. Alone,
``d1sq`` would be a group of one member, with no maximum to find and a fixed shift. It joins K2, whose
capture window it fits because it depends only on ``d1``. The shared exponent costs the smaller side low
bits. ``S'`` is ``d1`` times the Schur complement, so ``d1sq`` exceeds it by the ratio of ``d1`` to the
Schur complement, and where that ratio is large the ``S'`` values lose about its base-2 logarithm in bits.
The four ``W`` values share one raw exponent, so a group of their own would have a stage 1 of little more
than a four-way maximum. They join KN. Every result is scaled by the same ``rs`` and all meet in KO under
one exponent, so the shared 18-bit exponent only adds a rounding three bits below the one that KO makes.

Reciprocal
~~~~~~~~~~

``P`` is not renormalized as a group. The reciprocal unit takes its raw integer ``rP`` under
``RP = E1 + E3``:

* ``u = |rP|``, ``pzero = (u == 0)``, ``psign = (rP < 0)``, ``n`` is the bit length of ``u``;
* the seed index ``idx`` is the seven bits of ``u`` below its leading one, before rounding (bits ``n-2`` down
  to ``n-8``, zero below bit 0);
* ``m = rne(u * 2^(17 - n))``, and if that gives 131072 then ``m = 65536``, ``n = n + 1`` and ``idx = 0``,
  since the rounded magnitude is then a power of two;
* ``EPn = RP + n``, so that ``|P| = m * 2^-17 * 2^EPn`` with ``m`` from 65536 to 131071;
* ``x0 = SEED[idx]`` with ``SEED[k] = floor(2^33 / (65536 + 512 k + 256) + 1/2)``, the reciprocal of the
  interval's midpoint in Q2.16;
* each Newton step takes ``y = m x``, ``z = floor((2^34 - y) / 2^17)`` and
  ``x' = min(floor(x z / 2^16), 131071)``; two steps give ``x2``;
* ``rs = -x2`` if ``psign``, else ``x2``, under ``Er = -16 - EPn``.

A zero product (``pzero``) gives ``m = 65536``, ``n = 0`` and the tone's singular flag. The Newton steps
still run, since the schedule does not depend on the data, and the packer forces the results to zero.

Results and packing
~~~~~~~~~~~~~~~~~~~

Each result is ``o_i = N_i * rs`` under ``R_i = EN + Er``. The packer
renormalizes the sixteen results as one group to 15 bits: ``E' = max_i(R_i + bl(o_i)) - 14`` and
``mant_i = sat15(rne(o_i * 2^(R_i - E')))``, and undoes the input scaling with ``Eo = E' + k``. The output
exponent field is ``Eo + bias``, with the packet's signed 8-bit bias. A tone is singular when its
determinant product is zero or when ``Eo + bias`` lies outside -128 to 127, and a singular tone has zero
mantissas, a zero exponent field and the singular bit set, so that every tone that is not singular obeys
the value rule of the output words. Release 6.0 and earlier clamp the field to ``sat8(Eo + bias)`` and keep
the mantissas of a tone out of range; from release 6.1 such a tone is written as singular. The output
words are given in ``interface.rst``.

Schedule
--------

Time base
~~~~~~~~~

A tone's cycles are counted from ``tau = 0``, the cycle in which its read address is at the input banks.
The phase counter runs freely from reset, and ``tau mod II`` is the phase. The bank read register captures the
banks' data at the end of cycle 1 and holds it in cycles 2 to ``II + 1``. The input normalizer forms ``k`` in
cycle 2, and the normalized read register holds the scaled values in cycles 3 to ``II + 2``. The second output word is at the
output banks' port A in cycle ``LATENCY``, and the first in cycle ``LATENCY - 1``.

``II = ceil(128 / MULTIPLIERS)``. ``MULTIPLIERS`` is 6 (section Size), so ``II`` is 22 and ``LATENCY`` 73.
``LATENCY`` is a constant of the schedule package,
at most 80, the same for every tone.

Lane
~~~~

A lane takes one product a cycle. A sum of ``k`` terms occupies one lane for ``k`` consecutive cycles.

* Cycle ``t`` (stage 1): both operands are selected and multiplied to a carry-save pair (Booth recoding and
  the partial-product tree).
* Cycle ``t + 1`` (stage 2): the pair is added, with its sign, to the accumulator, or replaces it on a sum's
  first term. The bit length ``bl`` of the new sum is formed too.
* The finished sum and its ``bl`` are in the lane's output registers in cycle ``t_last + 2``.
* The lane normalizes the finished sum once, for every capture that takes it: its aligner gives the 19 bits
  from bit ``bl`` down (the sum shifted left, exactly, where ``bl`` is under 18) and a sticky bit for the
  bits below them.

Operands are 18-bit. A normalized read register value is sign-extended from 16 bits. Operand sources are
the normalized read register (cycles 3 to ``II + 2`` only), any store value, and the reciprocal unit's values
``m``, ``x0``, ``z0``, ``x1``, ``z1`` and ``rs``.

Renormalizer
~~~~~~~~~~~~

Each group has its own renormalizer, with a few shift-and-round units that take its members in turn.

* A member is captured at the end of the cycle in which it is in a lane's output registers, as the lane's
  19-bit window, sticky bit and ``bl``. A copy is aligned the same way from the normalized read register, at
  the end of a cycle in which the register holds it.
* Cycle ``c``, after the last capture (stage 1): the raw exponents are formed from the group exponents of
  earlier levels, and the group exponent ``E`` from the maximum. The store taps of those group exponents
  are held from here for the units.
* Cycle ``r`` of each member, from ``c + 1`` on (rounding): one of the group's units selects the member's
  window, shifts it right by the distance of its leading bit below ``E``'s top bit, rounds to nearest even
  with the window's lower bits and the sticky bit, and saturates. The mantissa is in the store from
  ``r + 1``, and ``E`` from ``c + 2``.

The window is aligned to the member's own leading bit, so the distance is never negative and a short member
of a long group is rounded like any other. This gives exactly the one-step rounding of section Group
renormalization, since the 19-bit window and the sticky bit keep every bit that a shift of one or more can
round on. The model's second path, ``d = (E - R) - max(bl - 17, 0)`` on an 18-bit normalization with round
and sticky bits, is checked equal to the one-step rounding by ``model/test_rounding.py``.

.. list-table:: Shift-and-round units
   :header-rows: 1

   * - group
     - members
     - units
     - rounding cycles
   * - K1
     - 13
     - 1
     - 14 to 27
   * - K2
     - 5
     - 1
     - 28 to 32
   * - K3
     - 9
     - 1
     - 38 to 46
   * - KN
     - 16
     - 2
     - 51 to 58
   * - KO (packer)
     - 16
     - 2
     - 63 to 70

The members' capture registers are reloaded by the next tone one interval after the first capture, so the
schedule keeps each group's captures within ``II - 2`` cycles of each other, and rounds every member before
its capture register is reloaded and within ``II - 1`` cycles of stage 1. A unit takes at most one member
in a cycle.

Store
~~~~~

Every stored value, mantissa or exponent, is a chain of registers that steps at a phase-0 edge while a
tone that it moves is in flight (section Loads in flight). A value
written at the end of cycle ``t`` enters chain position ``floor((t + 1) / II)``, and a read in cycle ``t``
takes position ``floor(t / II)``. A value's chain runs from the position at which it is written to the
position of its last read, so a value that lives beyond the next phase-0 edge costs one more register. The
input shift ``k`` is stored like an exponent, written at the end of cycle 2 and read by the packer. The
scheduler's cost is the total width of these registers, the inter-stage register traffic.

Reciprocal and glue timing
~~~~~~~~~~~~~~~~~~~~~~~~~~

The normalizer takes ``P`` in the cycle in which it is in a lane's output registers (``tP``), and ``m``,
``x0``, ``EPn``, ``psign`` and ``pzero`` are in the store from ``tP + 2``. The glue takes the products ``m x0``,
``m x1`` and ``x1 z1`` in the cycle in which each is in a lane's output registers and gives ``z0``, ``z1`` or
``rs`` one cycle later. No two of them reach the glue in the same phase.

The truncation and clamp of the product ``x0 z0`` would be a stage far shorter than half the period, so they
have no stage of their own. The lane that computes ``x0 z0`` clamps the sum in its stage 2 (cycle
``t_last + 1``) into ``x1``, which is in the store from ``t_last + 2``, the cycle in which the sum is in the
lane's output registers.

Packer timing
~~~~~~~~~~~~~

The packer is the group renormalizer of KO with 15-bit results. It takes the top 16 bits of the lane's
window and ORs the rest into the sticky bit. Its stage 1 is in cycle ``c``, the output exponent is formed in
``c + 1``, and its two units round the sixteen results by cycle ``r_last``. Word 0 is at the output banks in
cycle ``r_last + 2`` and word 1 in ``r_last + 3 = LATENCY``. A singular tone's mantissas are forced to zero
as the words leave the packer.

Scheduler
~~~~~~~~~

The schedule is a modulo schedule of the tone's dataflow graph over ``II`` cycles, computed offline by
``sched/minv_sched.py``. It follows the latency-constrained formulation of "Differentiable
Initialization-Accelerated CPU-GPU Hybrid Combinatorial Scheduling" (section Preliminary, Scheduling and
Problem statement): nodes are the operations, copies and renormalizer stages, edges their data dependencies
with the unit latencies above, the latency bound is 80 cycles, the resources are the lanes, each taken by
one product in each phase, and each group's shift-and-round units, each taking one member a cycle, and the
cost is the inter-stage register traffic of the store. It writes
``rtl/minv_schedule_pkg.sv``, and checks its own result: every operand is read while its register holds
the same tone's value, every lane phase has at most one product, every unit phase at most one member, and
the capture windows hold.

Loads in flight
~~~~~~~~~~~~~~~

A tone is in flight from the cycle before its bank read (``tau = -1``, in which ``read_valid`` is high)
through ``tau = 87``. The sequencer's stage valid bits follow it: ``stage_valid[k]`` is high in its cycles
``22k`` to ``22k + 21`` for ``k`` = 0 to 3 and shifts at every phase-0 edge. The datapath loads a
register only for a tone in flight, so with no tone in flight every register of the schedule holds its
value and the multipliers' inputs stand still.

.. list-table:: Clock gates of the datapath and their enables
   :header-rows: 1

   * - registers
     - gate
     - enable in cycle ``c``
   * - lanes: ``pair_sum``, ``pair_carry``, ``first``, ``subtract``, ``accumulator``, ``length``
     - one a lane
     - ``read_valid`` or any stage valid bit (``lanes_open``)
   * - operand selects ``select_q``
     - none, on the free clock
     - loaded in every cycle with the phase decode, which is zero unless ``lanes_open``
   * - round picks ``pick`` of every renormalizer and the packer
     - none, on the free clock
     - loaded in every cycle with ``tone_cycle`` of the cycle ahead, which is zero with no tone in flight
   * - normalized read register, captures, stage 1 and its held exponents, normalizer, glue, ``x1``,
       packer stage 1
     - as before, one a load
     - the load's phase and the valid bit of the stage that holds cycle ``c`` (``tone_cycle[c]``)
   * - rounded mantissas
     - one a member
     - its pick, which is ``tone_cycle`` of its cycle decoded a cycle ahead
   * - group exponents, normalizer results, packer exponent and singular flag
     - one a stage
     - the registered stage 1 enable
   * - store chains
     - one a chain
     - a phase-0 edge and the valid bit of any stage that the chain moves, positions ``first`` to
       ``last - 1`` (a chain's edge moves the values of two tones at once)

Every gate of the datapath is also open in reset, so that the layout's copies of a register (section
Size) load the same value as their original before the first tone. The schedule tables give each gate's
window, and ``make check-gates`` derives them: the lanes load first at the end of cycle 2 (the selects of
the first lane slot), last at the end of cycle 60, and are last read in cycle 61 (the packer's captures).
The lanes' gate is open three cycles before the first load and 27 cycles after the last, margin that no
port shows. The same check replays tones through registers that start with another tone's value and shows
that no tone reads a register that its own schedule has not written since its first read, so a register's
content at wake-up, the last tone's, never reaches a result.

A decode that is registered ahead of its use (the operand selects, the lanes' ``first`` and ``subtract``,
the round picks) loads with the lanes, from ``tau = -1``, so at a tone's first use it holds what it would
hold with a free clock.

Memories
--------

.. list-table::
   :header-rows: 1

   * - instances
     - macro
     - size (um)
     - use
     - address
   * - ``u_in_bank0`` to ``u_in_bank3``
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - 784.48 x 118.78
     - bank b holds values 4b to 4b+3 of a tone
     - ``{half, tone[6:0]}``
   * - ``u_out_bank0`` to ``u_out_bank3``
     - RM_IHPSG13_2P_512x32_c2_bm_bist
     - 685.49 x 219.77
     - bank b holds bits 32b+31 to 32b of each output word; port A writes, port B reads
     - ``{half, tone[6:0], word}``

Both bank sets are double-buffered: packet k is read from input half h while packet k+1 loads into the
other. The input banks' single port is shared, and the tone read always has it, so the loader lowers
``s_axis_tready`` one cycle ahead of the read phase in every interval. Every macro's ``A_DLY`` and ``B_DLY``
are tied to 1. Every DOUT pin goes straight into a register placed at its macro, because DOUT is slow at the
slow corner (5.15 ns for the 1P bank and 6.64 ns for the 2P bank at a typical load).

Output bank reads
~~~~~~~~~~~~~~~~~

Port B of an output bank reads only when its word may have changed, because a read costs 36.0 pJ at the
typical corner and the equalizer holds each address for many cycles. Each bank keeps the word that port B
last read in its address register, which loads only with a read, and a stale flag. In every cycle it
compares the applied word, the read port's ``{read_half, read_addr}``, with that word, and its own port A
registers (the write enable and address that the macro takes at the next edge) with it too. Port B reads at
the next edge, with MEN and REN both high, when the applied word differs, when port A writes the held word
at that edge, or when the stale flag is set. Otherwise MEN and REN are both low and the read data register
keeps its word. The flag is set by every reset, and so after BIST, since the read port is held in reset
there, and by a needed read that falls in the BIST switch's window of low enables.

The half is part of the applied word, so a packet that joins the list under a held ``eq_addr`` gets a read.
The write is taken from the bank's own port A registers and not from the sequencer's write register, which is
a cycle ahead of them. A write at the same macro edge as a read therefore makes a second read at the next
edge, and a write one edge after a read is compared against the address register, which still holds that
word. Every sample of ``eq_rdata`` then equals what a read in every cycle would give. The word at a held
address changes only through port A, every such write is followed by a read that lands after it, and the
only sample that differs is the one that the interface leaves undefined, a read at the edge of its write.
Every outcome of the interface's table of where requests meet is unchanged.

The read data register loads only in the cycle after a read of its bank, a functional read or a BIST read of
port B, and ``eq_rdata`` loads each bank's slice in the cycle after that. The kit's behavioural model holds
B_DOUT while the port is disabled, but its Liberty gives B_DOUT an arc from B_CLK at every edge with no
condition and the datasheet does not state a hold, so the design relies on its own register.

The decision runs from the read port's address register, not from the pins, so the equalizer address budget
(3.8 ns in) is unchanged. The address register and the read enable at the macro are loaded by it and drive
the macro's pins directly, as before.

Clocks, modes and resets
------------------------

There is one clock, ``clk``. In ``func`` and ``bist`` it runs at 8.333 ns in the 120 MHz grade (``minv``) and
at 7.692 ns in the 130 MHz grade (``minv130``), and at 40 ns in ``shift`` in both. The grades share one
netlist, one layout and one GDS, and differ only in the period that their constraints state
(``constraints/grade_120.sdc``, ``grade_130.sdc``). Setup is timed with 0.25 ns of uncertainty at the slow corner (1.08 V, 125 C) and hold with 0.05 ns at the slow
and the fast corner, both with 5% derates early and late on cells and nets.

.. list-table:: Modes
   :header-rows: 1

   * - mode
     - ``scan_en``
     - ``test_mode``
     - ``bist_en``
     - period (ns)
   * - ``func``
     - 0
     - 0
     - low in use, free in timing
     - 8.333 or 7.692
   * - ``bist``
     - 0
     - 0
     - high in use, free in timing
     - 8.333 or 7.692
   * - ``shift``
     - free: 1 to shift, 0 to capture
     - 1
     - 0
     - 40

``shift`` is the scan test at the tester's clock: ``scan_en`` is left free there, so shift, capture and every
path from ``scan_en`` itself are timed at 40 ns with no exception. ``func`` and ``bist`` hold it at 0. Synthesis
and layout time all three modes at once with the merged constraints at the faster grade's 7.692 ns, where
``scan_en`` is free and its paths get four periods (30.8 ns) with hold at the launch edge. That bound holds because ``scan_en``
changes only in the scan test, whose clock is 40 ns, and sign-off's ``shift`` mode checks every such path
against those 40 ns with nothing relaxed; the per-mode constraints that sign-off reads carry no exception on
``scan_en``. Timed over one period instead, the layout built the ``scan_en`` tree and the paths behind it for a
speed that no mode asks of them, and missed global route by 0.32 ns (``runs/11-revision-2-closure.rst``).

``bist_en`` changes while ``clk`` runs, at every entry and exit of BIST, so ``func`` and ``bist`` leave it
free and time its path to its port register with the north budget. ``test_mode`` is set before a mode starts
and held by case analysis in every mode, so no mode times its paths.

Every register group with a load enable sits behind ``minv_clock_gate`` (``sg13g2_slgcp_1``), whose test
enable is ``scan_en``. Registers whose data stand still most of the time are gated by their load condition:
the stream data register by a transfer, the output banks' port B address by a read, their read data by a
functional or BIST read of port B, ``eq_rdata`` by the cycle after a read, the input and output banks' port
A address by a request, and the BIST bus by the sampled ``bist_en``, the switch's window of low enables and
the settling cycle after it. That last enable opens from the edge after ``bist_en`` is first sampled high,
before the first legal request at edge ``e + 3``, and stays open through the read returns of a request just
before the exit. The register that samples ``bist_en`` and the switch registers stay on the free clock,
since a gate that they open could never open, and have no reset, so that they follow ``bist_en`` through a
reset and a reset during BIST leaves the functional logic held. Scan is full, on eight chains balanced within one flop, stitched by place after
placement and again in the built clock tree's order after the tree, so that most hops join flops of one leaf
net; at the second stitch each spare flip-flop follows its nearest logic flop. The reset enters through ``minv_reset_sync`` as ``interface.rst`` gives it.

The macros' clock pins are on the same tree as the registers and are clocked early. The 2P bank's read
path sets the offset: DOUT is 6.64 ns after its clock at a typical load, 6.97 ns with the 5% derate, so
with 0.25 ns of uncertainty and about 0.15 ns of register setup a clock at the mean arrival leaves 0.96 ns
for the DOUT wire. An offset of 0.6 to 1.0 ns gives 1.6 to 2.0 ns, and also covers most of the macros'
input hold (0.92 to 1.01 ns at the slow corner with a 0.19 ns clock slew, 0.34 ns at the fast one). Every
macro input keeps more than 5 ns of setup slack with the offset. The layout aims each branch at 0.85 ns,
near the top of the window, so that the offset and a flop's clock-to-output cover the inputs' hold with
few delay cells; each delay cell on a branch takes the size that lands nearest that aim without passing
0.9 ns, at the clock tree step and again at the ECO.

Floorplan
---------

The outline is a rectangle 1.5 times as wide as tall, sized from 53% utilization of the core less the
keep-out, counted with the scan netlist's cells and the macros. The RTL is frozen at the sizes below, and
later RTL changes need a reason from a report, a review or a failing test. From the freeze on, the die,
core, keep-out, channels and corridor are inputs of the flow (``flow/config.tcl``), so a new netlist moves
no macro, pin or grid stripe. The floorplan then reports the utilization that the netlist gives and stops
above 60%. The sign-off command's ``utilisation_pct`` counts the whole core and is recorded beside it.
Revision 2's RTL was frozen at commit 2d75039 with the outline below, which replaces release 1.0's
(2,444.16 x 1,629.18 um). Before a freeze, ``FLOW_OUTLINE_TRIAL=1`` sizes a trial outline by the same rule.

.. list-table:: Derived sizes at revision 2's RTL freeze (six multipliers)
   :header-rows: 1

   * - quantity
     - value
     - from
   * - macro area
     - 975,323 um2
     - 4 x 784.48 x 118.78 plus 4 x 685.49 x 219.77
   * - cell area, scan netlist
     - 715,706 um2
     - the floorplan's scan swap
   * - placeable area
     - 3,190,600 um2
     - (975,323 + 715,706) / 0.53
   * - core
     - 2,321.76 x 1,538.46 um
     - placeable area over (1 - 0.30 x 0.35), at 1.5 to 1, on the site grid
   * - die
     - 2,341.92 x 1,561.14 um
     - core plus a margin of 10.08 um
   * - keep-out
     - 702.72 x 548.10 um, from x = 1,639.20 um
     - 30% of the width by 35% of the height, south-east corner
   * - channel N (input pair)
     - 526.52 um
     - the datapath, between the input pair's pin edges
   * - channel S (output pair)
     - 294.84 um
     - write and read registers of the output banks; 36% of the free height, at least 180 um
   * - corridor to channel S
     - 237.95 um
     - the output pair's east end (1,371 um of macros) to the keep-out
   * - gap between the pairs' backs
     - 40 um
     - routing only

The input banks face each other around channel N, which holds the datapath, so the 256-bit read path and
the operand muxes stay short: IB0 and IB1 at the top in R0 with their pins down, IB2 and IB3 below in MX with
their pins up. The output banks form the south pair around channel S west of the keep-out, OB0 and OB1 in
R0 and OB2 and OB3 in MX, because two output banks side by side (1,371 um) fit only there. Macros are placed
by query from the die size, never rotated, with a 10 um halo. Over the macros only Metal5 is free, and it runs
east to west, so every net between channel S and the rest passes through the corridor. The keep-out has a
placement blockage and a routing blockage on every layer, and no grid shape enters it. The corridor holds
cells only within 80 um of its west edge and of its top (``corridor_logic_depth``), and a placement blockage
covers the rest: no spare module stands in the corridor, and a flip-flop deeper in it would lie beyond a
module's reach from channel S and from the east region (Spare cells).

The input pair (1,569 um of macros) ends 39.7 um short of the keep-out's west edge, so the corridor's nets can
also continue north past input banks 2 and 3, besides turning east in the band between the keep-out's top and
the input pair. The trial's global route on this outline has no edge over its raw capacity in the corridor,
the band or anywhere else; its busiest spot is at input bank 3's east end.

Pins are placed by edge: the stream on the west, the equalizer port on the east, and the clock, reset, BIST,
status and test ports on the north above the east region. The power grid has Metal1 rails, Metal5 stripes
(2 um on a 40 um pitch, east to west, crossing the SRAMs' Metal4 supply pins) and TopMetal1 stripes (2.2 um on
a 75.6 um pitch), which are the block's supply pins. Signals and clocks route on Metal2 to Metal5.

Port budgets are external delays against the mean clock arrival at the port registers. The inside of each
budget is a register and a wire: 8.333 - 0.25 - 3.3 = 4.78 ns on the west edge, 4.28 ns for the equalizer
address, and 3.88 ns for the outputs of the east and north edges. The budgets stay in nanoseconds at 130 MHz,
because the delays outside the block do not shrink with its clock, so each inside loses the whole 0.641 ns:
4.142 ns on the west edge, 3.642 ns for the equalizer address and 3.242 ns for the other outputs. No budget
is charged or credited with the clock's insertion delay, so the registers of port paths stand by their
pins on ordinary branches of the tree, inside the registers' arrival window.

Spare modules
-------------

From revision 6 the base layers hold spare modules for metal-only changes. A module is 23 cells in three
rows (about 35 x 11.3 um): two ``sg13g2_sdfrbp_1`` behind one ``sg13g2_slgcp_1``, two each of
``nand2_2``, ``nor2_2`` and ``inv_2``, one each of ``mux2_2``, ``a21oi_2``, ``and2_2``, ``xor2_1``,
``o21ai_1``, ``buf_4`` and ``dlygate4sd2_1``, two ``antennanp`` and five ``tielo`` of at most eight pins.
The gate's clock pin is a sink of the register tree, its test enable and the flip-flops' scan enables are
on ``scan_en``, and the flip-flops' resets are on the functional reset tree, so that a used flip-flop
needs no new branch of any tree. From revision 7 each spare flip-flop stands on the scan chain of its
region, next to its nearest logic flip-flop, its D takes its own ``Q_N`` and the gate's enable takes
``test_mode``, so that every capture of the scan test toggles it, while in ``func`` and ``bist``, where
``test_mode`` is low, the gate is shut and passes no clock. Every other input is tied low and every other
output is open. Spare flip-flops join no clone list.

The reach sets the pitch. At the slow corner a spare ``nand2_2`` into a routed net of 77 to 323 um takes
0.095 to 0.218 ns (``runs/20-revision-6.rst``), so a one-gate change, with a net in and a net out, costs
about 0.25 to 0.3 ns within 150 um. Every logic flip-flop lies within 150 um (Manhattan, to the module's
centre) of a module, and within 120 um in the sequencer, stream input, status, read port, packer and
BIST bus, where control changes usually land. The layout places modules by a greedy cover of the flops
after the first global placement, fixed ahead of the tie splitting and the scan enable tree, moves them
once to a cover of the flops' places after the timing-driven placement, and adds modules after the clone
step for copies out of reach. A flop that the cover leaves with no module place in reach takes the nearest
free place, and the cover is planned again around it. No module stands in the keep-out, a macro halo, the
gap between the macro rows' backs or the corridor beside the output pair. Run 70 held 98 modules (2,254
cells, 35,740 um2, 1.0% of the core area), run 82 held 101 (2,323 cells) and run 90 holds 99 (2,277 cells), and ``make check-spares``
holds the layout to the reach, the module contents, the tie fanout, the places, and each spare
flip-flop's data, gate enable, scan enable and chain.

A clock gate whose registers stand in another region than the gate (channel N, channel S or the east
region), across the output macro row or more than 800 um from it, gets a copy among them, since the tree
otherwise reaches them over 700 to 1,000 um of trunk that the routed tree cannot even out. The output banks'
clock branch has a repeater at the corridor's mouth for the same reason.

Size
----

The multiplier count is set by the sizing rule of the plan: from 6 to 10, the count whose placed design comes
nearest 33,000 cells. Revision 2's trials placed 45,436 cells at six multipliers and 51,282 at eight, each on
an outline at 53% of its own netlist. Six is the lowest count that the limits allow and lies nearest, so six
multipliers are used: ``II`` is 22 cycles, a 114-tone packet takes 2,508 cycles (20.9 us), and the schedule's
latency is 73 cycles.

Release 1.0 placed about 64,000 cells, because every renormalizer member had a shift and round of its own
(about 430 cells a member). Revision 2 shares seven shift-and-round units among the 59 members and the
packer's results, and synthesizes to 37,930 cells against 51,363. The planned size is corrected to the
measured one of release 2.0 (run 26): 44,958 cells at placement, 48,152 after the clock tree and 49,443 after
the ECO, half again the first estimate of 33,000. That estimate left out the renormalizers and the cells that
layout adds. Of the 49,443, 35,443 are logic (6,408 flops and 180 clock gates among them), 7,545 repair
buffers (999 of them the planned ``scan_en`` tree), 2,857 the clock tree, 1,575 hold cells, 1,547 tie cells,
415 flop copies and their inverters, and 61 antenna diodes. The repair cells were taken back at their causes:
tie cells placed by their loads, the ``scan_en`` tree planned by place and kept from the repairs, the chains
stitched again in the built tree's order and the SRAM branches sized at the tree step. The release 1.0 flow
gives 51,888 cells on the same netlist and outline (``runs/11-revision-2-closure.rst``).

Revision 3 adds 17 clock gates and the read decision, and synthesizes to 38,159 cells. It places 45,425
cells after the copy step, 47,562 after the clock tree and 49,905 after the ECO (run 34): 35,503 logic
(6,421 flops and 197 clock gates among them), 9,060 repair buffers (1,024 of them the ``scan_en`` tree and
310 at the ports), 1,785 the clock tree, 1,536 hold cells, 1,552 tie cells, 426 flop copies and their
inverters, and 43 antenna diodes. The clock tree's leaves now gather up to 8 sinks within 120 um, which
took it from 3,151 cells to 1,785 (``runs/13-revision-3.rst``).

Revision 4 adds six lane gates and the qualified enables, and synthesizes to 38,448 cells. It places 45,696
cells after the copy step, 47,948 after the clock tree and 49,360 after the ECO (run 39): 35,883 logic
(6,480 flops and 203 clock gates among them), 8,286 repair buffers (1,031 of them the ``scan_en`` tree and
306 at the ports), 1,820 the clock tree, 1,396 hold cells, 1,510 tie cells, 390 flop copies and their
inverters, and 75 antenna diodes (``runs/16-revision-4.rst``).

Revision 5 moves the bias register into the packer and synthesizes at 7.692 ns to 38,575 cells. Placed at a
density of 0.70, it has 45,759 cells after the copy step, 47,835 after the clock tree and 49,295 after the
ECO (run 54): 36,310 logic (6,480 flops and 204 clock gates among them), 7,835 repair buffers (1,023 of them
the ``scan_en`` tree and 277 at the ports), 1,801 the clock tree, 1,373 hold cells, 1,520 tie cells, 407
flop copies and their inverters, and 49 antenna diodes (``runs/18-revision-5.rst``).

Revision 7 adds the sequencer's slot registers and synthesizes to 38,543 cells. It has 47,916 cells after
the copy step, 50,159 after the clock tree and 51,949 after the ECO (run 82): 35,999 logic (6,497 flops and
204 clock gates among them), 8,273 repair buffers (1,084 of them the ``scan_en`` and ``test_mode`` trees and
276 at the ports), 1,868 the clock tree, 1,500 hold cells, 1,515 tie cells, 421 flop copies, their
inverters and gate copies, 50 antenna diodes and 2,323 spare cells (``runs/22-revision-7.rst``).

Revision 7.1 synthesizes to 38,536 cells. It has 48,807 cells after the copy step, 50,741 after the clock
tree and 52,558 after the ECO (run 90): 36,175 logic (6,497 flops and 204 clock gates among them), 8,807
repair buffers (1,083 of them the planned ``scan_en`` and ``test_mode`` trees and 251 at the ports), 1,778
the clock tree, 1,528 hold cells, 1,521 tie cells, 418 flop copies, their inverters and gate copies, 54
antenna diodes and 2,277 spare cells. The repairs up to the global route keep slews under 1.5 ns, which
adds most of the 534 repair buffers over revision 7 (``runs/23-revision-7.1.rst``).

Power
-----

At the typical corner (1.2 V, 25 C) the sign-off's power of the routed layout is 40.8 mW on the sustained
workload at 120 MHz and 44.2 mW at 130 MHz, and 7.8 and 8.4 mW idle, with the clock running and no traffic
after a packet (runs 55 to 58; release 4.0 drew 41.9 and 7.7 mW at 120 MHz). The sign-off holds the
sustained figure to 42.5 mW at 120 MHz and to 46 mW at 130 MHz. The table below is revision 4's, by class;
revision 5's classes at both clocks are in ``runs/18-revision-5.rst``. The idle figure is held to 10 mW
at both clocks by configurations of the project's own (``signoff/minv_idle.toml`` and
``signoff/minv130_idle.toml``), which run every check of the sign-off with the power check on the
read-port bench's ``test=idle`` run and the locked goals measured by its ``test=throughput`` run and the
placement check. ``make power-modes`` runs their bench, placement, power and goals checks. In service the
block inverts one channel estimate a packet and waits for the rest of the time, so the idle figure sets its
average power.

.. list-table:: Power by class, typical corner (mW)
   :header-rows: 1

   * - class
     - sustained, release 3.0 (run 34)
     - sustained, revision 4 (run 39)
     - idle, release 3.0 (run 34)
     - idle, revision 4 (run 39)
   * - SRAMs
     - 5.18
     - 5.18
     - 0.53
     - 0.53
   * - gated flops
     - 5.94
     - 13.20
     - 5.02
     - 0.34
   * - free flops
     - 10.04
     - 2.91
     - 10.25
     - 2.68
   * - clock tree
     - 5.92
     - 6.00
     - 5.72
     - 3.23
   * - clock gates
     - 0.47
     - 0.52
     - 0.45
     - 0.36
   * - repair buffers
     - 5.31
     - 4.73
     - 5.19
     - 0.01
   * - hold cells
     - 0.13
     - 0.13
     - 0.15
     - 0.14
   * - other logic
     - 8.71
     - 9.21
     - 9.15
     - 0.36
   * - total
     - 41.71
     - 41.89
     - 36.46
     - 7.67

Under load every gate of the datapath is open in almost every cycle, so the sustained figure is release
3.0's with the lanes' gates and their trees added. Idle, the datapath's logic and repair buffers fall to
almost nothing (0.02 and 0.01 mW) and the gated flops to 0.34 mW. What remains is the free flops (the
operand selects and round picks, which hold zero but are clocked, the phase register, the stream input's
configuration and beat registers, the read port's address, the sequencer, status and reset synchronizer),
the clock tree ahead of the gates, the gates themselves and the SRAMs with both enables low. The operand
selects and round picks are left on the free clock because a gated tree to them cost more under load than
their clock costs idle (section Loads in flight).

The figure depends on the equalizer's read pattern. The sustained workload reads each tone's two words
once and then holds the address, so port B reads about twice an interval. An equalizer that gives a new
address in every cycle makes port B read in every cycle, and the block then draws 62.3 mW (the read-port
bench's ``test=every_cycle``).

Verification
------------

The self-checking bench ``tb/minv_tb.sv`` is written from this document and ``interface.rst``. Every tone
is compared bit for bit with the vectors that ``model/make_vectors.py`` writes from the model, and every
port's timing with the interface. It holds its own model of the read port's packet list.

.. list-table:: Bench runs
   :header-rows: 1

   * - run
     - what it does
   * - ``test=workload``
     - four back-to-back 114-tone packets; prints ``tone_cycles``, ``packet_cycles`` and ``multipliers``, and gives the activity for power
   * - ``test=config``, two seeds
     - random configurations, tone counts 1, 2, 56, 114 and 128, biases that saturate, bank select repeating a half
   * - ``test=edge``
     - the edge tones at three biases: singular, ties, saturation, every renormalizer shift, results rounded away, Newton low bits
   * - ``test=gaps``, two seeds
     - backpressure and gaps of 1 to 15 cycles and longer between packets, checked on the grid
   * - ``test=malformed``
     - every malformed case, the zero beats' timing, and a clean packet after each
   * - ``test=readport``
     - final packet then idle, idle at 0 and at the last word, 227 then 228 then 0, tone counts changing, list overflow, smallest and largest equalizer offsets
   * - ``test=bist``
     - write, mask and read of all eight macros and both ports of the output banks, ``bist_dout`` latency and hold through idle cycles, writes and write-through requests, BIST entry in mid-traffic, then a clean packet
   * - ``test=reset``
     - seven resets of the minimum length at different points of a packet, an access in the first cycle after each release

The read-port bench ``tests/power/minv_read_tb.sv`` is the project's own, written from ``interface.rst``
beside the locked one, and checks ``eq_rdata`` and ``bist_dout`` in every cycle that the interface defines,
from its own model of the banks, the read port's list and the BIST bus. A sample at edge e of a word
written in cycle W shows the old word up to edge ``W - 2``, is not judged at ``W - 1``, the only sample that
the interface leaves free, and shows the new word from ``W``. It is an extra bench of the sign-off configuration, so it counts for coverage
and mutants, and ``make bench-read`` and ``make bench-read-four-state`` run it in both simulators.

.. list-table:: Read-port bench runs
   :header-rows: 1

   * - run
     - what it does
   * - ``test=hold_write``, two seeds
     - holds a word from nine cycles before its write to five after, and from each edge around it, on both words of a tone, over five packets into both halves
   * - ``test=half_change``
     - a packet joins the list while ``eq_addr`` is held, and the list advances at an address 0 that is then held
   * - ``test=reset_hold``
     - reset asserted and released during a held address
   * - ``test=bist_hold``
     - ``bist_en`` raised and lowered during a held address, then the word that BIST wrote and a packet's word
   * - ``test=bist_switch``
     - requests at every edge around entry and exit, reads just before the exit returned after it
   * - ``test=bist_first``
     - the first request at edge ``e + 3`` after entry, on an input bank and both ports of an output bank
   * - ``test=bist_portb``
     - write and read of port A and B of every output bank and of every input bank, ``bist_dout`` held between reads
   * - ``test=idle``
     - one packet, then 3,000 cycles with the clock running and no traffic; prints the idle window for power
   * - ``test=every_cycle``
     - back-to-back 114-tone packets with a new equalizer address in every cycle; prints a two-packet window for power
   * - ``test=throughput``
     - two back-to-back 114-tone packets, each read once; prints ``tone_cycles``, ``packet_cycles`` and ``multipliers`` as ``test=workload`` does, for the idle configurations
   * - ``test=join_edge``
     - two edges before to one after each of eight joins, with a finished packet still listed and without
   * - ``test=reset_edge``
     - a new address at every edge, and a held one, through resets of 4, 5 and 9 cycles
   * - ``test=bist_edge``
     - the same through BIST sessions, the shortest of three edges among them
   * - ``test=reset_flight``, ``test=bist_flight``
     - a two-tone packet cut by a reset or a BIST entry at six offsets around its second tone's writes, then every word read back
   * - ``test=bist_reset``
     - a reset of the minimum length inside a BIST session, with a data packet's first beat offered all along and a request at every edge from ``b + 4``; no beat is taken until the session ends, the writes from edge ``a + 2`` to ``b + 3`` are dropped and every later request is served
   * - ``test=bist_reset_change``
     - ``bist_en`` first sampled high at edge ``b + 3`` (requests from ``e + 3`` served, none of ``e`` to ``e + 2``), then ``bist_en`` first sampled low during a reset (the packet after it runs as after a reset)

The idle bench ``tests/idle/minv_idle_tb.sv`` is the project's own too, and judges the gates of section
Loads in flight at the ports: every tone's status strobe and first read cycle, and both output words read
back through ``eq_addr``, bit for bit against the model. Its wake-up runs deposit random values into every
gated register of the datapath while idle (``tests/idle/minv_idle_deposit.sv``), and zero or a single one
into each group of operand selects and round picks, with the design's assertions on. Its vectors
(``tests/cases/tones_changing.hex``, from ``model/make_idle_vectors.py``) change the input shift and ``e1``
at every tone. ``make bench-idle`` and ``make bench-idle-four-state`` run it in both simulators; all but the
wake-up runs are an extra bench of both sign-off configurations (the mutants check builds the design flat, and
the deposits need its hierarchy).

.. list-table:: Idle bench runs
   :header-rows: 1

   * - run
     - what it does
   * - ``test=wake``, three seeds
     - a long idle, random state deposited, a six-tone packet; a second deposit, a one-tone packet
   * - ``test=phases``
     - one-tone packets whose last beat is offered in every phase of the grid, after idles of 14, 45 and 170 cycles; counts every phase and wait reached
   * - ``test=last_tone``
     - one-tone packets followed by idle, and next packets arriving two, three and four slots late
   * - ``test=reset_mid``, two seeds
     - a reset of the minimum length with the lanes open, then a packet at once
   * - ``test=first_after``
     - a packet in the first cycle allowed after a reset and after a BIST exit
   * - ``test=config_bias``
     - six gap-free packets of three tones, the bias set to 0, 5, -3, 17, -20 and 0 by a configuration packet before each
   * - ``test=config_bank``
     - six gap-free packets of three tones into halves 0, 1, 0, 0, 1 and 1, each set by a configuration packet, then both output halves read back through BIST port B
   * - ``test=config_tones``
     - six gap-free packets of 1, 3, 2, 4, 1 and 2 tones, each count set by a configuration packet, read 30 cycles after each write with address 0 read again after every tone but a packet's last

One of the 22 phases can never take a last beat: ``s_axis_tready`` is low at the edge before every read slot,
so that beat goes in one edge later, and the wait for the grid takes every value from 3 to 24 cycles but 23.

The configuration runs change one field at a time, and the bench fails a run in which a packet is not read
in the slot after its predecessor's last tone. The packer's bias, the output half of the writes and the
tone count of the read port's list are carried by stage from the packet's configuration snapshot, so any
such register loaded from the wrong stage gives the new packet's first tone the old packet's value.
A wrong bias shows in the exponent field of the first word read after the change. A packet written and
listed in the same wrong half reads back correctly through ``eq_addr``, so ``test=config_bank`` also
reads the last packet of each half through BIST. A packet listed with the old packet's tone count leaves
the list at the wrong address 0 or stays in it, which shows only when the next packet has joined the list
and address 0 is read within a packet, hence the longer lag of ``test=config_tones``. Its lag stays under
42 cycles, because after a one-tone packet the writer returns to a half 43 cycles after the last word of
the packet before.

The read-port and idle benches take the clock period from the run (``+period_ns``). The sign-off gives
them each level's period, and the make targets take ``BENCH_PERIOD_NS`` (8.333 ns, or 7.692 ns for the
130 MHz grade) and keep each period's logs in a folder of their own. Every time in nanoseconds that a bench
waits or prints is a number of cycles of that period.

The sign-off's fault check plants nine faults in copies of the design (``tests/faults``), and a bench must
fail on each: the read registers loaded without the BIST read of port B, the ``bist_en`` register behind the
bus gate, the bus gate opening with the request window, the write mark taken from the sequencer's write
register, a write mark that the next read edge clears (the read-port bench), the lanes' gate opened in
cycle 3, the lanes' gate closed after the second stage, a store chain stepping for its entering tone alone,
and the packer's first stage qualified by the stage before its own (the idle bench).

All runs of the locked bench take about 1.2 s of simulation together. Coverage over all runs is above 90% of lines and branches;
the only branches never taken are the ``test_mode`` bypass in ``minv_reset_sync``, which the scan shift
simulation drives, and the clamp of ``x1``, which never acts because ``x1`` before it is at most 131070 for
every ``m`` and its seed.

Of the mutants that the sign-off command draws, two change no port in any cycle, so no test at the ports can
catch them, and the bench stays at the ports. A stuck BIST read enable of input bank 2 adds a read to every
BIST write of that bank, and the macros' write-through then changes their read data, but the output register
is reloaded by the next read before it is used. Loading ``status_singular`` on the second word's write
instead of the first gives the same value, because the packer's flag is loaded once an interval and held,
and a reset or BIST entry between the two words clears the packer, the status register and the done pipeline
at one edge. Side-by-side runs of the design and each mutant over 30 seeds and 4.4 million cycles, with BIST
sessions, resets and malformed and singular tones, gave identical ports. A clock gate's test pin is held at
0 by the sign-off configuration and is set aside.

Revision 4 adds three survivors of the same kind. One steps the store chain of ``T00r`` in every cycle but
the right one; position 0 still holds that tone's value through the chain's last read in cycle 40, since the
next tone writes it in its own cycle 19, cycle 41 of the first. One drops the lanes' gate's reset term, which only makes
the layout's flop copies load their original's value (the RTL has no copies). One loads the normalizer's
result registers in every cycle, from stage 1 registers that hold until after the results' last read.
