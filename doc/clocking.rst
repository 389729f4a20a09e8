Converter bank clocking
=======================

The bank runs on two asynchronous clocks, the core clock ``clk`` (7.692 ns)
and the APB clock ``apb_clk`` (20 ns). Only the APB slave ``u_apb`` has logic
on both, and the two reset pins are the only other asynchronous inputs.

Crossings
---------

An APB access crosses into the core as a toggle with a held request word, and
its answer comes back the same way. Each toggle and the core-ready flag pass
through a two-flop ``dpb_sync``. The held words have no reset and are loaded
at the edge that flips their toggle, so the receiving clock takes them only
after the synchronized toggle has changed. The functional constraints bound
every path out of the toggles and ``core_alive`` to one core period, and every
path out of the held words to two. The receiving side reads a held word no
earlier than the fourth edge after its synchronizer has taken the toggle, so
the word is settled before it is used.

==========================================================  ===========  ================================
Source in ``u_apb``                                         Direction    Scheme
==========================================================  ===========  ================================
``request_toggle``                                          APB to core  synchronizer ``u_request_sync``
``request_write``, ``request_addr``, ``request_wdata``      APB to core  held, taken with the toggle
``response_toggle``                                         core to APB  synchronizer ``u_response_sync``
``response_rdata``, ``response_error``                      core to APB  held, taken with the toggle
``core_alive``                                              core to APB  synchronizer ``u_ready_sync``
``rst_n``, ``apb_rst_n`` (pins)                             both         reset synchronizers, see below
==========================================================  ===========  ================================

The APB side flips the request toggle at the edge that samples the setup
phase. The core takes the toggle two ``clk`` edges later, passes it through
``request_seen`` and ``request_stable``, loads ``accept`` at the next edge and
hands the request to the registers as ``req_valid``. The registers answer in
that cycle (a load answers once the loader has taken its word), and the
response toggle flips at the next edge, 46 to 54 ns after the request toggle.
The APB side sees it two ``apb_clk`` edges later, passes it through
``response_seen`` and ``response_stable``, loads ``arrived`` and raises
``apb_ready`` for one cycle. A register access therefore takes 10 ``apb_clk``
cycles including its setup phase, and one more for each toggle that arrives
too close to an edge of the receiving clock to be taken at once.

Resets
------

Each domain has its own reset synchronizer and a peer reset synchronizer. The
own synchronizer is cleared by the domain's own pin and clears the domain's
logic at once. The peer synchronizer samples the other domain's pin on the
domain's own clock, and is cleared at once by its own pin. Its output
(``peer_up``) therefore falls at once with the domain's own pin, and two or
three edges after the other pin falls. A third register after it
(``crossing_live``) is the reset of every crossing flop of the domain. It is
cleared by the domain's own reset synchronizer, which falls at once with the
pin, so no raw pin clears a crossing flop. With
``scan_mode`` at 1 each domain's own reset is its own pin and its
``crossing_live`` is the AND of both pins, so the tester holds them directly.

Both clocks must run while either reset is low, at least for the minimum
lengths below, because the running domain's block and clear and the resetting
domain's release are clocked. The own and peer synchronizers and
``crossing_live`` are on the free clock of their domain, never behind a gate.

=======================  ===========  ===================================  ==========================================
Synchronizer             Clock        Cleared at once by                   Resets
=======================  ===========  ===================================  ==========================================
``u_apb_reset``          ``apb_clk``  ``apb_rst_n``                        APB access state (pending, ok, fail)
``u_apb_peer_reset``     ``apb_clk``  ``apb_rst_n``, samples ``rst_n``     request toggle, response receiver,
                                                                           ``waiting``, ``arrived``, core-ready flag
``u_core_reset``         ``clk``      ``rst_n``                            ``req_valid``, ``outstanding``, registers
``u_core_peer_reset``    ``clk``      ``rst_n``, samples ``apb_rst_n``     request receiver, ``accept``, ``owed``,
                                                                           response toggle, ``core_alive``
=======================  ===========  ===================================  ==========================================

When one pin falls, its own domain clears its crossing flops at once, because
nothing in that domain runs. The domain that keeps running sees the pin through
its peer synchronizer and acts in two steps on its own clock:

1. While ``peer_up`` is low, it takes no request or response. On the core
   side ``peer_up`` gates ``take``, so ``accept``, the register from which
   ``req_valid`` is loaded, stays 0, and no answer is sent. On the APB side it
   gates ``launch`` and ``response_match``, so ``arrived``, the register from
   which ``ok`` is loaded, stays 0. A pending access ends with ``apb_slverr``,
   and a setup phase sampled while ``peer_up`` is low fails in its first
   access cycle, as it does while the core-ready flag is low.
2. One edge later ``crossing_live`` falls and clears its own crossing flops,
   its own toggles among them.

A toggle that the resetting domain cleared passes its two-flop synchronizer
and two more registers (``request_seen`` to ``request_stable`` on the core
side, ``response_seen`` to ``response_stable`` on the APB side) before the
decision register samples it. Let the cleared toggle reach the receiver's first
flop at time T_t and the pin reach the peer synchronizer at T_p. The toggle can
load the decision register no earlier than the fifth edge after T_t. The peer
synchronizer's output falls by the third edge after T_p, even if its first
stage goes metastable. The block is therefore in place first whenever
T_p - T_t is less than one period of the running clock, which the functional
constraints hold by bounding the path of ``rst_n`` to the APB side's peer
synchronizer to 4 ns (of 20 ns) and that of ``apb_rst_n`` to the core's to
2 ns (of 7.692 ns). No half-cleared pair can then make a request or an answer.

When both pins are high again, each domain's ``crossing_live`` rises at the
third edge of its own clock, or the fourth if its first stage goes metastable,
and the handshakes start from both ends at 0. The core-ready flag's
synchronizer leaves reset with the APB side's ``crossing_live`` and takes
``core_alive``, which is high by then, so the flag rises at the fifth
``apb_clk`` edge after both pins are high, or the sixth if the peer
synchronizer's first stage goes metastable.

Minimum lengths
~~~~~~~~~~~~~~~

Let the pin of domain D fall at time 0 and stay low for L, with P_D the period
of D and P_R that of the domain R that keeps running.

* R's peer synchronizer output falls by 3 P_R, and R's ``crossing_live`` by
  4 P_R (3 P_R plus settling in practice). R's toggles are then 0.
* D's crossing flops stay cleared until the third edge of D after the pin
  rises, no earlier than L + 2 P_D, and sample R's toggles from the next edge.
  So R must have cleared them first, which needs L >= 4 P_R - 2 P_D.
* R must see the pin at two edges at least, which needs L >= 2 P_R.

=============  =====  =====  ========================  =================================
Pin            P_D    P_R    Bound                     Specified minimum
=============  =====  =====  ========================  =================================
``rst_n``      7.692  20     80 - 15.4 = 64.6 ns       4 ``apb_clk`` cycles (80 ns)
``apb_rst_n``  20     7.692  2 x 7.692 = 15.4 ns       2 ``apb_clk`` cycles (40 ns)
=============  =====  =====  ========================  =================================

The interface specification (Converter bank interface, Resets) gives these
lengths. A pin's own domain needs no length of its own, because its
synchronizers clear at once.

What the sequence leaves at the ports:

* After ``rst_n`` alone, an access whose answer reached ``arrived`` before
  ``peer_up`` fell completes normally. The APB side's ``peer_up`` falls at the
  second ``apb_clk`` edge after the fall, or the third if the pin reaches the
  first stage too close to the first edge, so ``arrived`` can load up to the
  third edge, ``ok`` at the fourth, and ``apb_ready`` is sampled at 1 no later
  than the fifth. At zero delay, as in the bench, the latest is the fourth. Any other access in flight ends with
  ``apb_slverr``, and its request is never taken after the reset, because the
  APB side cleared its request toggle before the core's receiver left reset.
  The core may have carried out such a request before its reset, so a load
  that ends with ``apb_slverr`` this way may still have been stored.
* After ``apb_rst_n`` alone, a request that has already reached ``accept``
  still completes in the registers, its answer is dropped (``owed`` is clear),
  and the next request waits until it is done (``outstanding``). A request
  that the core had not yet accepted is never taken. Number the rising
  ``clk`` edges after the ``apb_clk`` edge that flips the request toggle c1,
  c2 and so on, and let f1 be the first ``clk`` edge after ``apb_rst_n``
  falls. The synchronizer samples the toggle at c1 and passes it on at c2,
  ``request_seen`` follows at c3 and ``request_stable`` at c4, and ``accept``
  loads at c5 if ``peer_up`` was still high after c4. The core's ``peer_up``
  falls at the next edge after f1 (one edge later if its first stage goes
  metastable), and
  ``crossing_live`` clears ``accept`` one edge after that, when ``req_valid``
  has already taken it. The request is therefore carried out when c4 is no
  later than f1, that is when c1 to c3 all lie before the fall, and with a
  late synchronizer when c1 to c4 do. The interface specification (Converter
  bank interface, Resets) promises exactly once from four edges between the
  setup edge and the fall, and once or not at all below that. At zero delay,
  as in simulation, the request is carried out from three edges on. Counted in
  ``apb_clk`` edges, a setup phase sampled at the third edge before the fall
  or earlier lies more than 40 ns before it, which holds at least five
  ``clk`` edges at 7.692 ns and six at 6.25 ns.

The race that this structure removes, a clear of two flops of one pair on
either side of an edge, is a matter of wire delays of about 0.2 ns. The bench
runs at zero delay and cannot show it. What the benches show is the outcome
of a reset alone in every cycle of a transfer. The APB reset sweep drops
``apb_rst_n`` in every ``clk`` period from the setup edge to 13 periods after
it, at several phases, at both core clocks.
