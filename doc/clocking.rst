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
earlier than the second edge after its synchronizer has taken the toggle, so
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
phase. The core takes the toggle two ``clk`` edges later, registers the pulse
twice more and hands it to the registers as ``req_valid``. The registers
answer in that cycle (a load answers once the loader has taken its word), and
the response toggle flips at the next edge. The APB side sees it two
``apb_clk`` edges later, registers it twice and raises ``apb_ready`` for one
cycle. A register access therefore takes 7 ``apb_clk`` cycles including its
setup phase, and one more for each toggle that arrives too close to an edge
of the receiving clock to be taken at once.

Resets
------

Each domain has its own reset synchronizer and a crossing reset
synchronizer. The crossing synchronizers are cleared by the AND of both pins,
so either pin clears them asynchronously at the same moment in both domains.
``scan_mode`` bypasses all four.

=======================  ===========  ============================  ==========================================
Synchronizer             Clock        Cleared by                    Clears in the crossing
=======================  ===========  ============================  ==========================================
``u_apb_reset``          ``apb_clk``  ``apb_rst_n``                 APB access state (pending, ok, fail)
``u_apb_cross_reset``    ``apb_clk``  ``apb_rst_n`` or ``rst_n``    request toggle, response receiver,
                                                                    ``waiting``, ``arrived``, core-ready flag
``u_core_reset``         ``clk``      ``rst_n``                     ``req_valid``, ``outstanding``, registers
``u_core_cross_reset``   ``clk``      ``apb_rst_n`` or ``rst_n``    request receiver, ``accept``, ``owed``,
                                                                    response toggle, ``core_alive``
=======================  ===========  ============================  ==========================================

Both ends of each toggle pair come out of reset at 0, so a reset of one
domain alone can neither repeat an old request nor complete a pending one.
With the core in reset the core-ready flag is low, and an access then ends in
its first access cycle with ``apb_slverr``. An access that was waiting for an
answer when the core reset came ends with ``apb_slverr`` as well, because the
access state survives a core reset. After a reset of the APB side alone, a
request that has already reached the registers still completes there, its
answer is dropped (``owed`` is clear), and the next request waits until it is
done (``outstanding``). The core-ready flag rises 4 to 6 ``apb_clk`` edges
after both pins are high.

A crossing reset can clear its flops just before a clock edge at which the
other flops of that domain sample them. Every decision is therefore taken
from a single register that the crossing reset holds at 0 (``arrived`` on
the APB side, ``accept`` on the core side) and registered once more on the
domain's own reset. A clear at any moment then either lets a complete answer
through or turns the access into an error, and never makes a request or an
answer out of a half-cleared pair.

Each reset must be held low for at least four ``apb_clk`` cycles (80 ns), as
the interface specification (Converter bank interface, Resets) states. The
clears themselves are asynchronous, so this length gives both synchronizers
of each domain at least two edges inside the reset.
