MINV integration notes
======================

MINV is delivered as a hard block for the chip's top level. This document gives what the chip needs to
place, connect, time and test it. Port behaviour is in ``interface.rst``.

Views
-----

``make views`` writes every view from the signed-off database into ``build/flow/layout/views/``, and
``make gds`` the layout into ``build/flow/layout/minv.gds``.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - note
   * - layout
     - ``minv.gds``
     - the kit's cells and SRAMs merged in
   * - abstract
     - ``views/minv.lef``
     - CLASS BLOCK, 2,444.16 x 1,629.18 um; obstructions on Metal1 to Metal5 over the block, none in the keep-out
   * - netlist
     - ``views/minv.v``
     - flat, with scan chains, clock tree and fill
   * - timing
     - ``views/minv_slow.lib``, ``minv_typ.lib``, ``minv_fast.lib``
     - one corner a session, from the functional constraints
   * - parasitics
     - ``views/minv_slow.spef``, ``minv_typ.spef``, ``minv_fast.spef``
     - capacitance scaled by 1.12 and 0.88 from the kit's nominal rules, as sign-off does
   * - constraints
     - ``constraints/minv_func.sdc``, ``minv_bist.sdc``, ``minv_shift.sdc``
     - one file a mode, sourcing the shared clock and interface files
   * - scan chains
     - ``layout/scan_chains.txt``
     - eight chains, ``scan_in[k]`` to ``scan_out[k]``, every flop in order
   * - clone list
     - ``layout/clones.txt``
     - every flop copied by the clone step, with its copies

Placement and keep-out
----------------------

The block is a rectangle of 2,444.16 x 1,629.18 um with its origin at the south-west corner. The south-east
corner from x = 1,710.72 um and up to y = 570.78 um is a keep-out for the baseband's ADC clock PLL: the block
has no cell, wire or grid shape there, and its abstract has no obstruction there. The chip places the PLL in
that corner and may route over it on its own layers. The block must not be rotated or mirrored, because its
pins are placed by edge.

Pins
----

.. list-table::
   :header-rows: 1

   * - edge
     - pins
   * - west
     - ``s_axis_*``
   * - east
     - ``eq_addr``, ``eq_rdata``
   * - north, above the east region
     - ``clk``, ``rst_n``, ``bist_*``, ``status_*``, ``scan_*``, ``test_mode``

Signal pins are on Metal2 to Metal5. The block routes signals and its clock on Metal2 to Metal5 only.

Power
-----

The block's supply pins are its TopMetal1 stripes (2.2 um on a 75.6 um pitch, VDD and VSS alternating), which
the chip's TopMetal2 grid must strap. TopMetal2 belongs to the chip: the block has no shape on it. The
static drop inside the block is 0.10% of the supply (run 09) when every TopMetal1 stripe is fed; the chip's
share of the 3% limit is what the chip's grid may add above the TopMetal1 pins. Power in the sustained
workload is 61.8 mW at the typical corner, 22.3 mW of it in the SRAMs.

Clock and timing
----------------

``clk`` is one clock of 8.333 ns in ``func`` and ``bist`` and 40 ns in ``shift``, driven by an
``sg13g2_buf_8`` or stronger. The block's insertion delay is 2.01 ns at the slow corner, 1.26 ns at the
typical and 0.83 ns at the fast one, with 0.27 ns of skew; the SRAMs' clock pins are 0.73 to 0.86 ns earlier
than the registers' mean. Port budgets are external delays against the mean clock arrival at the port
registers:

.. list-table::
   :header-rows: 1

   * - ports
     - input (ns)
     - output (ns)
   * - ``s_axis_*``
     - 3.3
     - 3.3
   * - ``eq_addr``
     - 3.8
     -
   * - ``eq_rdata``
     -
     - 4.2
   * - ``bist_*``, ``status_*``, ``scan_*``, ``test_mode``
     - 4.2
     - 4.2

``rst_n`` is asynchronous; the block synchronizes it. ``test_mode`` and ``scan_en`` are static in ``func``
and ``bist`` and must be low there.

Test
----

Scan is full, on eight chains of 903 or 904 flops, shifted at 25 MHz with ``scan_en`` and ``test_mode`` high.
Every register group with a load enable sits behind an ``sg13g2_slgcp_1`` whose test enable is ``scan_en``.
The BIST controller drives the SRAMs through the ``bist_*`` bus on the core clock, and must keep ``bist_men``
low around a change of ``bist_en`` as ``interface.rst`` gives.

System rules
------------

* The equalizer reads every packet, trails the writer by a fixed offset, never reads tone t before tone t is
  written, finishes a packet before the writer returns to its half, and never addresses a packet's last word
  and then 0 again while idle.
* The estimator holds the stream's rules of ``interface.rst``; malformed packets are handled but flag
  ``status_error``.
* ``rst_n`` is low for at least four clock cycles.
