=======================
Static IR drop, route-i
=======================

``make power_ir`` on route-i's final database (run by ``make signoff``) with its extracted SPEF, at SS (0.63 V, 100 C),
with each bump's pad as feed points on its own net's M9 straps. The specification allows 3% per
rail at 1.25 times the greater of the two powers, and the block holds itself to 2% of it. Both
activities come from our netlist simulations of the final netlist, with 99.7% of pins
annotated. Full load adds the specification's macro power (1.5 mW per 32x46, 2.5 mW per 128x64);
shift deselects every macro. The macros' Liberty is typical only, so every figure below rests
partly on that model and is an estimate.

.. list-table::
   :header-rows: 1

   * - Report
     - Rail
     - Power
     - Worst drop
     - At 1.25 times
     - Where
   * - full load
     - VDD
     - 46.48 mW (24.48 cells, 22.00 macros)
     - 7.38 mV
     - 9.23 mV, 1.47%
     - 198.3, 47.4 um, ``g_payload[7]`` macro pin
   * - full load
     - VSS
     - 46.48 mW
     - 7.05 mV
     - 8.81 mV, 1.40%
     - 184.3, 77.0 um, ``g_table[3]`` macro pin
   * - shift
     - VDD
     - 2.74 mW, cells only
     - 0.50 mV
     - 0.62 mV, 0.10%
     - 193.1, 12.7 um, ``clkbuf_5_21__f_clk_root``
   * - shift
     - VSS
     - 2.74 mW
     - 0.42 mV
     - 0.53 mV, 0.08%
     - 195.6, 102.6 um, ``clkbuf_leaf_114_clk_root``

Full load is the greater power, so it sets the scale. The sign-off command's own ``ir`` check
on the same database read 1.20% on VDD (7.57 mV at the same payload macro pin) and 1.19% on VSS
(7.48 mV at the same table macro pin) at its 45.95 mW, against 2.4%. Shift power is low
because only one group of four shifts at each edge and the macros are deselected. The picker
entries (gates, copies and payload flops, 3,250 cells) draw 1.717 mW at full load and 0.348 mW in
shift.

route-h read 1.47% and 1.46% at full load on its database; the VSS worst point moved from a
clock buffer to a table macro pin.

The drop is highest in the south-east corner, under the east payload macro and the picker, which
lie farthest from the bumps on the 50 um array of a 211.68 x 105.84 um die. The maps show the
worst pin in each 1 um bin:

.. image:: images/full_load_VDD_drop.png
.. image:: images/full_load_VSS_drop.png
.. image:: images/shift_VDD_drop.png
.. image:: images/shift_VSS_drop.png

The maps are drawn by ``flow/write_ir_map.py`` from the analysis's voltage files. The analysis
writes M1 as the layer of every pin, the macros' too, and puts a macro's pin at its centre; the
report repeats what it writes.
