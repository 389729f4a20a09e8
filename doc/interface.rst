Converter bank interface
========================

The converter bank advances the dynamic-phasor models of up to 64 power
converters by one time step of the grid simulator. Each of its eight lanes
holds eight converter slots. A step strobe from the time base starts a step,
the solver link delivers the bus voltages for the next step and takes back the
grid currents, and an APB3 port loads coefficients and initial states, sets the
slot table, reads status and runs memory BIST.

This page gives what you see at the ports and in the registers, in enough
detail to verify the block from it. The figures assume ``LANES = 8``.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk``
     - in
     - 1
     -
     - core clock, 130 MHz
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``step_strobe``
     - in
     - 1
     - ``clk``
     - time base step strobe, rising edge starts a step
   * - ``link_in_valid``
     - in
     - 1
     - ``clk``
     - voltage phasor valid
   * - ``link_in_tag``
     - in
     - 10
     - ``clk``
     - {bank, lane[3:0], slot[2:0], input[1:0]}
   * - ``link_in_data``
     - in
     - 44
     - ``clk``
     - {im[21:0], re[21:0]}
   * - ``link_out_valid``
     - out
     - 1
     - ``clk``
     - current phasor valid
   * - ``link_out_tag``
     - out
     - 10
     - ``clk``
     - {bank, lane[3:0], slot[2:0], harmonic[1:0]}
   * - ``link_out_data``
     - out
     - 44
     - ``clk``
     - {im[21:0], re[21:0]}
   * - ``apb_clk``
     - in
     - 1
     -
     - APB clock, 50 MHz, asynchronous to ``clk``
   * - ``apb_rst_n``
     - in
     - 1
     - async
     - APB reset, active low
   * - ``apb_addr``
     - in
     - 12
     - ``apb_clk``
     - byte address, bits 1 and 0 are ignored
   * - ``apb_sel``, ``apb_enable``, ``apb_write``
     - in
     - 1
     - ``apb_clk``
     - APB3 control
   * - ``apb_wdata``
     - in
     - 32
     - ``apb_clk``
     - write data
   * - ``apb_rdata``
     - out
     - 32
     - ``apb_clk``
     - read data, valid with ``apb_ready``
   * - ``apb_ready``, ``apb_slverr``
     - out
     - 1
     - ``apb_clk``
     - APB3 response
   * - ``scan_mode``
     - in
     - 1
     - static
     - test mode, 0 in functional operation
   * - ``scan_en``
     - in
     - 1
     - ``clk``
     - scan shift enable, 0 in functional operation
   * - ``scan_in``
     - in
     - 8
     - ``clk``
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - ``clk``
     - scan chain outputs, held low unless ``scan_mode`` is 1

Every input is sampled on the rising edge of its clock. ``scan_mode`` and
``scan_en`` must be 0 in functional operation.

Number formats
--------------

States and input voltages are complex, with signed 22-bit halves in one scale.
A phasor on the link is {im[21:0], re[21:0]}. Coefficients are complex with
signed 16-bit halves in Q2.14. A memory word of the lane buffers is

    {2'b00, im_parity, im[21:0], re_parity, re[21:0]}

where each parity bit makes its half, parity bit included, even (the parity
bit is the exclusive OR of the 22 bits).

Step computation
----------------

A converter has 16 states x(0) to x(15) and 4 inputs u(0) to u(3). State j
belongs to harmonic j/4 (integer division) and input k to harmonic k. Each slot
s has a converter type T (0 to 7) and a harmonic mask M, where bit h of M set
means harmonic h is active. A step computes, for every active row i (harmonic
i/4 active),

    acc(i) = sum over active j of A(T,i,j) x(j)  +  sum over active k of B(T,i,k) u(k)

in exact complex arithmetic, (a + jb)(c + jd) = (ac - bd) + j(ad + bc), each
half of ``acc`` being a 44-bit signed sum. Columns of inactive harmonics are
left out of the sum. The new state is, for each half separately,

    x'(i) = saturate22((acc(i) + 2^13) >> 14)

with an arithmetic shift and saturation to -2^21 .. 2^21 - 1. Coefficients
(type t, row i, operand n) are A(t,i,n) for n = 0 to 15 and B(t,i,n-16) for
n = 16 to 19.

A row is inactive when its harmonic is masked or its slot is disabled. A row
that was active in the previous step and is inactive in this one is copied: the
step reads its state from the current buffer and writes the same data to the
same word of the next buffer. A copied row reads no input and no coefficient,
is checked for parity like any row, and returns no current. Its word is written
with correct parity, or with both parity bits inverted if the read had a
parity error. Other inactive rows are neither read nor written. The previous
step is the last step that ran to its end; resets and test mode do not change
it (see Buffers). The state of an inactive row is therefore the last one
computed or loaded, in both buffers, however many steps the row stays inactive
and whatever resets come between.

Buffers
-------

Each lane has two buffers, A and B, of 256 words. Slot s, operand index n
(states 0 to 15, inputs 16 to 19) is word 32s + n. In a step one buffer is
current, from which states and inputs are read, and the other is next, which
takes the step's write-backs and the link's voltages. The buffers swap roles at
the start of every step.

A step record keeps which buffer the last step wrote and which rows it made
active. Its registers have no reset, are on no scan chain and hold their value
while ``scan_mode`` is 1, so they keep the record through ``rst_n`` and through
test mode. After ``rst_n``, with or without test mode, the buffers take the
roles that they had before the reset, and the first step reads the states that
the last step wrote and copies the rows that it made active and are inactive
now, as if no reset had come. A step cut by ``rst_n`` counts as not run: the
first step after the reset reads the states that the cut step read, and also
copies each row that the cut step made active and is inactive now, so that
such a row holds its state of before the cut step in both buffers.

The record is written at the second rising edge of ``clk`` after the edge that
samples the strobe's rising edge, and at the edge after the one at which the
step ends (``STATUS.BUSY`` falls). If ``rst_n`` falls in the ``clk`` cycle
before one of these edges, the record may keep its earlier content or fail
its check. The record carries a complement of itself as its check. A record
that fails it, as one left by power-up does with a probability of about
1 - 2\ :sup:`-33`, leaves A current and B next after ``rst_n``, so that the
first step reads B and copies nothing.

Every input word of every buffer has a received flag. The flags of a buffer
are cleared when it becomes next, and a flag is set when a voltage is written
to its word by the link or by the loader. BIST clears all flags.

Row flags
---------

A row carries two flags from its reads to its write-back.

* Parity flag: some state or input operand read by the row has a parity
  error in either half. The row is then written with both parity bits
  inverted, so the error stays visible in later steps until the converter is
  reloaded. Each such row adds 1 to ``PARITY_COUNT`` (rows of different lanes
  add separately).
* Missing flag: some input operand read by the row has its received flag
  clear. Such an input is taken as zero and its parity is not checked. The
  row is written with correct parity.

A row with both flags is written with both parity bits inverted.

The result of a flagged row is still computed from the data read, as above,
with every missing input taken as zero. A copied row is written with the value
that it read. It has a parity flag if that state has a parity error, and never a
missing flag.
The scheme follows Exploiting Error Detection Latency for Parity-based Soft
Error Detection, section III.A: each half is checked one stage after its read
and the flag travels with the row.

Currents
--------

State 4h of a converter is its grid current at harmonic h. After the
write-back of an active row 4h, every lane returns that phasor (the value
written, without parity) on the link with tag {``CTRL.BANK``, lane, slot, h}.
``link_out_valid`` is 1 for the cycle in which a current is driven, unless the
row had either flag. A flagged current is driven with ``link_out_valid`` at 0,
its tag and data still on the port, and adds 1 to ``INVALID_COUNT``. In other
cycles ``link_out_valid`` is 0 and the tag and data are not defined.

The order of currents on the link is free. Every current of a step leaves
before the step ends, and in a full-load step (all 64 converters active with
all harmonics) the last one leaves at most 2,600 cycles after the clock edge
that samples the strobe's rising edge.

Step strobe
-----------

A step starts at a rising edge of ``step_strobe`` (a sample of 1 after a
sample of 0) if ``CTRL.ENABLE`` is 1, no step is running and BIST is idle. The
slot table is then copied, the buffers swap and ``STEP_COUNT`` increments. A
change of the slot table therefore takes effect at the next step. Every other
rising edge (during a step, while disabled, or during BIST) is ignored and adds
1 to ``OVERRUN_COUNT``. A strobe held high starts nothing more. While the core
is in reset the strobe is taken as 0, so a strobe that is high when the core
leaves reset counts as a rising edge.

The strobe must be low for at least one cycle between steps. Every step ends
within 2,600 cycles, including a step that copies rows, so a strobe period of
2,600 cycles (20 us) or more never overruns.

Solver link input
-----------------

A cycle with ``link_in_valid`` at 1 delivers voltage u(k) of lane ``tag[8:5]``,
slot ``tag[4:2]``, with k = ``tag[1:0]``. The link has no back-pressure. Each
valid input is written, with parity added, into word 32s + 16 + k of the
lane's buffer that is next in the cycle it is sampled, or it is dropped. A
voltage sampled in the same cycle as the strobe's rising edge, or earlier, is
used by the step that the strobe starts. One sampled in a later cycle goes to
the next step.

An input is dropped, and adds 1 to ``DROP_COUNT``, when

* its bank bit ``tag[9]`` differs from ``CTRL.BANK``,
* its lane is 8 or more,
* BIST is running, or
* the input queue is full.

While the core is in reset every input is dropped and nothing is counted.
Voltages of disabled slots and inactive harmonics are written like any other,
so a slot or harmonic that becomes active at the next step already has its
voltage.

The input queue holds 16 voltages and drains one a cycle, except in cycles in
which the lanes write back. A voltage that arrives while 16 wait is dropped,
even in a cycle in which one leaves the queue. Write-backs are at least 17
cycles apart, so a back-to-back burst of 256 voltages (one for every input of
every converter) is never dropped. A step reads no input before every voltage that the rule above
assigns to it is written.

APB
---

The port is an APB3 slave. Every access has at least one wait state, except an
access that ends in an error because the core is in reset. Requests cross into
the core domain and responses come back, so an access takes about 10 to 14
``apb_clk`` cycles, except a state load that waits for the link (Loading). An access that fails returns ``apb_slverr`` at 1 with the
access phase, has no effect and reads 0. The one exception is an access cut
by ``rst_n``, which may have taken effect (see Resets).

An access fails when

* the core is in reset, or has not yet come out of it (the core-ready flag of
  the APB side is clear),
* the address is not in the register map,
* it writes ``COEF_DATA``, ``STATE_IM`` or ``BIST_CTRL`` (with START set)
  while the bank is not stopped. The bank is stopped when ``CTRL.ENABLE`` is 0,
  no step is running and BIST is idle.

A write to a read-only register and a read of a write-only one complete
without error. The write has no effect and the read returns 0.

An access that starts in the first ``apb_clk`` cycle after ``apb_rst_n`` or
``rst_n`` rises always fails, because the core-ready flag takes at least four
``apb_clk`` cycles to rise. It rises at most 6 ``apb_clk`` cycles after both
resets are high. When ``apb_rst_n`` rises while ``rst_n`` stays high, an access
whose setup phase is sampled at one of the first five rising edges of
``apb_clk`` after the release fails, and from the sixth edge on the flag is set.
While ``apb_rst_n`` is low, ``apb_ready`` is 0 and no access is answered. An
access whose setup phase comes in the first two ``apb_clk`` cycles after
``apb_rst_n`` rises may get wait states before it fails, because the APB side
is still leaving reset.

Registers
---------

Addresses are byte offsets. Reserved bits read 0 and ignore writes.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x44501008
     - [31:16] 0x4450, [15:8] version 0x10, [7:0] lanes
   * - 0x004
     - ``CTRL``
     - RW
     - 0
     - [0] ENABLE, [1] BANK
   * - 0x008
     - ``STATUS``
     - RO
     - 0 but CURRENT, which the step record sets
     - [0] BUSY (step running), [1] BIST_BUSY, [2] BIST_DONE, [3] BIST_FAIL (any SRAM), [4] CURRENT (0: A is current, 1: B)
   * - 0x00C
     - ``BIST_CTRL``
     - WO
     -
     - [0] START
   * - 0x010
     - ``BIST_RESULT``
     - RO
     - 0
     - [2L] lane L buffer A failed, [2L+1] lane L buffer B failed, [16+n] coefficient SRAM n failed
   * - 0x014
     - ``STEP_COUNT``
     - RO
     - 0
     - [15:0] steps started
   * - 0x018
     - ``OVERRUN_COUNT``
     - RO
     - 0
     - [15:0] strobe edges ignored
   * - 0x01C
     - ``DROP_COUNT``
     - RO
     - 0
     - [15:0] link inputs dropped
   * - 0x020
     - ``PARITY_COUNT``
     - RO
     - 0
     - [15:0] rows written with inverted parity
   * - 0x024
     - ``INVALID_COUNT``
     - RO
     - 0
     - [15:0] currents sent with ``link_out_valid`` low
   * - 0x028
     - ``COUNT_CLEAR``
     - WO
     -
     - [0] write 1 to clear the five counters
   * - 0x040 + 4s
     - ``SLOT[s]``
     - RW
     - 0
     - [0] EN, [3:1] TYPE, [7:4] MASK (bit h: harmonic h active)
   * - 0x080
     - ``COEF_ADDR``
     - RW
     - 0
     - [4:0] operand n (0 to 19), [8:5] row i, [11:9] type t
   * - 0x084
     - ``COEF_DATA``
     - WO
     -
     - [15:0] re, [31:16] im of coefficient (t, i, n)
   * - 0x088
     - ``STATE_ADDR``
     - RW
     - 0
     - [4:0] index n (0 to 19), [7:5] slot s, [11:8] lane
   * - 0x08C
     - ``STATE_RE``
     - RW
     - 0
     - [21:0] real half held for the next ``STATE_IM`` write
   * - 0x090
     - ``STATE_IM``
     - WO
     -
     - [21:0] imaginary half; the write loads the word
   * - 0x094
     - ``PARITY_INJECT``
     - RW
     - 0
     - [0] invert re parity, [1] invert im parity, of the next state word stored

The five counters saturate at 0xFFFF. ``SLOT``, ``CTRL`` and
``PARITY_INJECT`` can be written at any time.

Loading
-------

While the bank is stopped you load coefficients and initial states through
two auto-incrementing address registers.

A write to ``COEF_DATA`` stores coefficient (t, i, n) at the address in
``COEF_ADDR`` and then increments n, wrapping from 19 to 0 with a carry into i,
and from i = 15 to 0 with a carry into t, which wraps from 7 to 0. So 320
writes after setting ``COEF_ADDR`` to {t, 0, 0} load every coefficient of type
t in row-major order. With n from 20 to 31, a write stores nothing and moves
the address to n = 0 of the next row.

A write to ``STATE_IM`` stores the word {``STATE_RE``, ``apb_wdata[21:0]``},
with parity added, at word 32s + n of both buffers of the lane in
``STATE_ADDR``, and then increments n, wrapping from 19 to 0 with a carry into
s, and from s = 7 to 0 with a carry into the lane, which wraps from 15 to 0.
With n from 20 to 31, a write stores nothing and moves the address to n = 0 of
the next slot. Loading an input word (n from 16 to 19) sets its received flag in both
buffers. If ``PARITY_INJECT`` is nonzero, the marked parity bits of that one
word are inverted and ``PARITY_INJECT`` returns to 0. A lane number of 8 or
more stores nothing, but the address still increments. A write that stores
nothing leaves ``PARITY_INJECT`` as it is.

The APB response of a load comes once the word has been taken, so a load that
completes is never lost. A load shares the distribution bus with the link,
which has priority. A state load waits for a cycle in which the input queue is
empty, so a stream of voltages in consecutive cycles holds its access in wait
states until the stream ends. ``COEF_DATA`` writes do not wait.

Memory BIST
-----------

Writing ``BIST_CTRL.START`` while the bank is stopped runs a March C- test on
all 21 SRAMs through their BIST ports. ``STATUS.BIST_BUSY`` is 1 until it ends,
10,296 cycles after the core takes the START; then ``STATUS.BIST_DONE`` is 1 and ``BIST_RESULT``
holds a fail bit for each SRAM. ``BIST_DONE`` and ``BIST_RESULT`` clear at the
next START. BIST leaves every word of every SRAM at 0, which is a word with
correct parity, and clears every received flag. Link inputs during BIST are
dropped and counted.

A March read that returns a value other than the one last written marks its
SRAM as failed. BIST still runs its full length, and at its end
``STATUS.BIST_DONE`` is 1, ``STATUS.BIST_FAIL`` is 1 and ``BIST_RESULT`` has
one bit set for each failed SRAM:

.. list-table::
   :header-rows: 1

   * - ``BIST_RESULT`` bit
     - SRAM
   * - 2L (L = 0 to 7)
     - lane L, buffer A
   * - 2L + 1
     - lane L, buffer B
   * - 16 + n (n = 0 to 4)
     - coefficient SRAM n

A failed BIST does not stop the bank. Steps, loads and link inputs work as
after a BIST that passed, and every received flag is cleared.

The rule that BIST leaves every word at 0 holds only for cells that keep
what is written. The last March element that writes stores 0 in every word,
and the element after it only reads, so after a failed BIST every such word
is 0, as after a BIST that passed. A defective cell keeps what its defect
makes of that last 0: a cell stuck at 1, or one that flips after the last
write, is left at 1. In a lane
buffer such a word reads with a parity error when its bit is one of bits 0 to
45, and in a coefficient SRAM it gives a nonzero coefficient.

The project's own simulation model of the SRAMs (``tb/dpb_sram_models.sv``
with ``tb/dpb_sram_plan_pkg.sv`` and the kit's behavioural core) behaves as
the kit's model. Given ``+sram_defects=1`` it plants flipped and stuck bits
during BIST, chosen from ``+seed``, so that you can see a failed BIST at the
ports in simulation. Leave the plusarg out in every other simulation.

Resets
------

Both resets are asynchronous in assertion and synchronized in release within
their own domain. The other domain sees each reset through a synchronizer, in
assertion and in release. The minimum lengths below follow from the sequence
given in the clocking notes (Converter bank clocking, Resets):

=============  ==========================================  ====================
Reset          Must be held low for at least               Reason
=============  ==========================================  ====================
``rst_n``      4 ``apb_clk`` cycles (80 ns)                the APB side must
                                                           block and clear its
                                                           end of the handshakes
                                                           before the core's
                                                           crossing logic leaves
                                                           reset
``apb_rst_n``  2 ``apb_clk`` cycles (40 ns)                the core must see it
                                                           at two ``clk`` edges
=============  ==========================================  ====================

* ``rst_n`` clears the core: the registers, the counters, the slot table, the
  queue, the sequencer (to idle, with the buffers' roles taken from the step
  record, see Buffers) and BIST (to idle, results
  cleared), and every received flag of both buffers. SRAM contents are kept,
  except the word accessed in the cycle in which ``rst_n`` falls, and every
  word if ``rst_n`` falls while BIST runs. Input words loaded before a reset
  are therefore read as missing until a voltage or a load writes them again.
  While it is low, link inputs are dropped
  uncounted, ``link_out_valid`` is 0 and every APB access fails. The core
  leaves reset at the second rising edge of ``clk`` after ``rst_n`` rises: a
  link input sampled at that edge or earlier is dropped uncounted, and one
  sampled at a later edge is handled normally.
* ``apb_rst_n`` clears the APB side. An access in flight is abandoned without
  a response. The core registers are kept, and a BIST that is running goes on
  to its end. Its result reads in ``STATUS`` and ``BIST_RESULT`` once the
  core-ready flag is set again.

Whether the request of an access cut by ``apb_rst_n`` is carried out depends on
the number of rising edges of ``clk`` that lie strictly between the ``apb_clk``
edge that samples its setup phase and the fall of ``apb_rst_n``:

=======================================  ====================================
Rising ``clk`` edges between             Request
=======================================  ====================================
4 or more                                carried out exactly once
0 to 3                                   carried out once or not at all
setup phase after the fall               never carried out
=======================================  ====================================

A write that is carried out takes effect as if its access had completed, so a
load stores its word and increments its address register. It takes effect
before any access that starts after the reset. The count of four allows one edge for the request's synchronizer to resolve
late. If you see only the APB side, count ``apb_clk`` edges instead. A setup
phase sampled at the third ``apb_clk`` edge before the fall, or earlier, lies
more than 40 ns before it. That holds at least five ``clk`` edges at 7.692 ns
and six at 6.25 ns, so the request is carried out exactly once at either core
clock. A setup phase sampled at one of the last two edges before the fall is
carried out once or not at all.

An APB access that is in flight when ``rst_n`` falls either completes normally,
with ``apb_ready`` sampled at 1 no later than the fifth rising edge of
``apb_clk`` after the fall, or ends with ``apb_slverr`` at 1. It never ends with ``apb_ready`` at 1
and ``apb_slverr`` at 0 unless the core has carried it out. A load or BIST
start that ends with ``apb_slverr`` this way may still have been carried out
before the core's reset. No request is ever carried out twice, whichever reset
falls and in whichever cycle. Both clocks must run while either reset is low.
With both resets high, ``apb_clk`` may stop between accesses.

Test mode
---------

With ``scan_mode`` at 1 the reset synchronizers are bypassed, so the tester
controls ``rst_n`` and ``apb_rst_n`` directly, and ``scan_out`` shows the ends
of the eight scan chains. With ``scan_en`` at 1 the chains shift on ``clk``
and ``apb_clk``, which the tester drives with the same waveform.

SRAMs in test mode
~~~~~~~~~~~~~~~~~~

This section belongs to the engineering change ``sram_scan_hold``.

While ``scan_mode`` is 1, both enables of every lane buffer and coefficient
SRAM are held at 0. No SRAM is then accessed by APB, the loader, the
sequencer, the link or BIST, whether ``scan_en`` is 0 or 1, and every SRAM
keeps its contents through scan test. The logic around the SRAMs still runs
in that time. A load completes on APB without writing its word, a step or a
link input reads and writes no buffer, and a BIST reads data that was never
written, so its result and that of any step are not defined.

Enter test mode while both resets are low, or else only while no step, load
or BIST is running and ``link_in_valid`` has been 0 for at least 64 ``clk``
cycles, so that no SRAM access is in flight when ``scan_mode`` rises. Raise
``scan_en`` no earlier than the first rising edge of ``clk`` after
``scan_mode``. Leave test mode in this order:

#. Stop shifting, with ``scan_en`` at 0 and ``scan_mode`` still 1.
#. Assert ``rst_n`` and ``apb_rst_n``.
#. Lower ``scan_mode`` while both resets are low.
#. Release both resets, each after at least its minimum length (Resets).

The core and the APB side then start as after any reset, and every SRAM
holds the words that it held when test mode was entered. The step record is
kept as well, so the first step goes on from the states that the last step
before test mode wrote (Buffers). The words that
``rst_n`` can cost (the word accessed in the cycle of its fall, and every word
in mid-BIST) are not lost while ``scan_mode`` is 1, because no SRAM is enabled
then. As after any ``rst_n``, every received flag is cleared, so input words
loaded before test mode read as missing until they are written again.
