=================================
FAST_ENTRIES and the reset bound
=================================

Size
====

The first placement of the complete RTL (place-32c) was at the planned 32 fast-picker entries. It
met setup in ``func`` after repair, but held 71,109 placed cells against the planned 50,000. The
fast picker alone synthesizes to about 40,000 cells at 32 entries, because every entry is written
from six writers (two requeue slots and four dispatch slots) through a rank network, and the select
muxes 97-bit payloads. Synthesis at the other end of the accepted range gave:

.. list-table::
   :header-rows: 1

   * - Entries
     - Synthesized cells
     - Placed cells
     - Issue per 1000 cycles
   * - 32
     - 63,278
     - 71,109
     - 2997 (before the trainer rotation), 3000 after
   * - 24
     - 54,919
     - 60,929
     - 3000

We set ``FAST_ENTRIES`` to 24, the nearest to 50,000 placed cells that the specification accepts.
The issue rate holds at three loads a cycle there and at 40 entries (``tests/run_entries.sh``).
The count stays about 11,000 above the plan, so the cell target remains open.

Reset bound
===========

CI's first run (ci-1) stopped at global placement:

::

    Warning: There are 3 unconstrained endpoints.
      u_clocks.u_core_rst_sync.first/D
      u_clocks.u_reg_core_rst_sync.first/D
      u_clocks.u_reg_rst_sync.first/D
    Error: place.tcl, 513 check_setup reports unconstrained or unclocked logic

The reset pins had only the crossing bound (``set_max_delay 1250 -ignore_clock_latency``) from an
unclocked port, which OpenSTA's ``check_setup`` reports as unconstrained. We gave both pins input
delays at the 40% port budget. The first attempt (place-24a) put ``reg_rst_n`` on ``reg_clk`` as
well, with 2000 ps, and the bound then counted that external delay:

::

    Startpoint: reg_rst_n (input port clocked by reg_clk)
    Endpoint: u_clocks.u_reg_rst_sync.first
                         2000.0 2000.0 ^ input external delay
                                -783.9   slack (VIOLATED)

The fix keeps both pins on the core clock's budget of 500 ps, which lies inside the 1250 ps bound.
The early check still passes ``sdc``, ``constrained`` and ``exceptions`` in every mode with it.

.. list-table::
   :header-rows: 1

   * - Run
     - Reset constraints
     - WNS (ps)
     - Worst ``clk`` endpoint (ps)
   * - place-24a
     - ``reg_rst_n`` at 2000 ps on ``reg_clk``
     - -783.9
     - +9.4 (``iss_rob_id[0]``)
   * - place-24b
     - both pins at 500 ps on ``clk``
     - 0.0 (-83.1 before repair)
     - +14.6 (``u_slow_queue.select_rob_id_q[11]``)

Not checked
===========

Hold, the clock tree, routing and the other modes are not reached by these runs. place-32c was
made with a working copy of the flow scripts and a development SDC that gave the reset pins a
zero input delay, so its slack is indicative only.
