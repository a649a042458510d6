Early sign-off of the constraints
=================================

``make early`` runs ``signoff run signoff/cittern_nav.toml --early`` on the DEF after detailed
placement. Its first runs, made before the project had a ``design.json``, used one written for the
purpose (top, RTL files, the four clocks and the three resets) in a copy of the repository. The
run with the project's own ``design.json``, at 42 correlators, gave the same verdicts:

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  constrained  19 of 19 items passed
         note: timed by set_max_delay alone, with no port budget: core_rst_n, ka_lane_rst_n, x_lane_rst_n
   FAIL  sdc          18 of 25 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  placement    2 of 2 items passed
         note: only taps were judged, by the rows and by the 92846 of 92846 cells that lie on one
   figures: timed_endpoints=63350 exceptions=19 excepted_endpoints=118 max_delays_ns=10

The taps, the exceptions and ``check_setup`` pass in both modes. The seven failing ``sdc`` items
all ask for limits that the locked limits do not give:

.. code-block:: text

   fail driver/func: ... driven by sky130_fd_sc_hd__buf_4, and no [[timing.port]] gives its driver
   fail load/func: ... no [[timing.port]] gives load_ff (the SDC has 10)
   fail output_delay/func: scan_out[0] ... no [[timing.port]] gives output_ns
   fail input_delay/shift: scan_in[0] ... no [[timing.port]] gives input_ns

A run without ``set_driving_cell`` and ``set_load`` failed the same items as ``no
set_driving_cell for both edges, min and max``, so the drivers and loads stay in
``constraints/cittern_nav_common.sdc`` (``sky130_fd_sc_hd__buf_4`` and 10 fF) and the sign-off
configuration must name them. The entries that it needs are:

================================ ========= =========================================================
Ports                            Modes     Entry
================================ ========= =========================================================
``*``                            all       ``driver = "sky130_fd_sc_hd__buf_4"``, ``load_ff = 10``
``scan_out*``                    func      ``output_ns = [0.0, 0.0]``
``scan_in*``, ``scan_out*``      shift     ``input_ns = [0.0, 10.0]``, ``output_ns = [0.0, 10.0]``
``rec_*``, ``reg_*``, ``exc_*``  shift     ``output_ns = [0.0, 0.0]``
================================ ========= =========================================================

For the full run, the address pins of the eight macros (``*.macro/addr0``) also need a
``[[timing.macro_pin]]`` entry, because the kit's 0.04 ns limit on them is met by no cell. The
constraints hold every net to 0.5 ns instead (``set_max_transition``), and the layout reads a copy
of the macro views without the kit's limit.

Slack, latencies and the port reference pins are judged only by the full run, which was not made.
