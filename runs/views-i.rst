=======================
Hand-off views, route-i
=======================

``make handoff``, inside ``make signoff``, wrote the views from route-i's final database into ``build/handoff/``: the GDS,
the LEF, the netlist with and without supply pins, one SPEF (ASAP7 has one set of extraction
rules, so it serves every corner), and a Liberty model with its port SDC for each of func, shift
and mbist at SS, TT and FF, each written in a session of its own from constraints without a
driving cell. None of them is committed.

``make check_views`` then read them as integration would: the platform's tech and cell LEFs with
the block's LEF as a macro, and each model with its SDC under a generated top level that holds
one instance. It passed for all nine models::

    fennel_ldq abstract: 211.68 x 105.84 um, 803 signal pins
      north    M5     368
      south    M5     319
      west     M4     116
      VDD      M8     12 shapes      VDD M9 12, VSS M8 12, VSS M9 12
      obstructions: M1 1, M2 1, M3 1, M4 1, M5 1, M6 1, M7 1, M8 62, M9 102
    fennel_ldq_func_SS: disp_valid[0] to its setup check in the model, slack 132.7 ps
    fennel_ldq_func_TT: disp_valid[0] to its setup check in the model, slack 269.0 ps
    fennel_ldq_func_FF: disp_valid[0] to its setup check in the model, slack 351.7 ps
    fennel_ldq_shift_SS: disp_valid[0] to its setup check in the model, slack 5530.0 ps
    fennel_ldq_mbist_SS: disp_valid[0] to its setup check in the model, slack 132.7 ps
    check_views passed

The check was seen to fail on eco-g2's views with a Liberty file cut short (STA-1866), a LEF cut
short (ODB-0292), a missing SDC, and a port that case analysis holds in func.

What was not checked: the GDS, SPEF and netlists beyond their headers, the LEF against the GDS,
and routing into the abstract. The models carry no OCV derate; at SS in func the model and its
SDC gave 394.5 ps on ``disp_lq_id[0]`` where the block's own session gave 367.2 ps (eco-g2). The
func and mbist models differ only in their library names.
