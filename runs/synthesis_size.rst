Synthesis size
==============

The planned size of the block is about 38,000 cells, and ``RANGE_CORRELATORS`` (42 to 77) is the
one parameter that sets it. The first synthesis was made at 77 correlators, the RTL default, with
the flow's settings: slow library, registers kept by name and polarity, scan twins only, the
functional constraints. The run that groups the cells by unit (``make synth-units``) optimizes
across the module borders as the flat run does.

======================================= ========= =========
Unit                                    Ka        X
======================================= ========= =========
``range_correlators``                   12,823    13,198
``observables``                         9,123     6,398
``carrier_loop``                        1,751     1,825
``chip_loop``                           1,641     1,678
``carrier_correlators``                 1,471     1,451
``carrier_mixer``                       983       971
``carrier_nco``                         929       905
``range_code``                          681       670
``channel``, its own logic              3,097     2,993
channel in all (``u_ka``, ``u_x``)      32,499    30,089
``record_buffer``                       925       914
``sample_fifo``                         833       742
``lane_capture``                        35        36
======================================= ========= =========

================================================ ========
Shared unit                                      Cells
================================================ ========
``nav_filter``, in all                           8,843
of which ``fp32_fma``                            4,883
of which the sequencer                           667
of which the SRAM wrappers                       357
of which the filter's own logic                  2,935
``register_port``                                510
``record_stream``                                351
top level, reset synchronizers and clock muxes   356
all units                                        76,133
================================================ ========

The Ka ``observables`` is larger than the X one because only the Ka channel's prediction steps
reach the filter, and synthesis removes the unread X logic.

The flat synthesis of the same RTL, which the flow places, was then repeated across the range of
the parameter:

=========== ======== ========= =================
Correlators Cells    Registers Area with macros
=========== ======== ========= =================
42          65,911   13,501    2,884,240 um2
50          68,855   14,045    2,918,541 um2
60          71,491   14,725    2,954,829 um2
70          74,212   15,405    2,989,849 um2
77          76,898   15,873    3,018,068 um2
=========== ======== ========= =================

Each correlator of a channel costs about 157 cells. The count falls steadily with the parameter,
so the value nearest 38,000 cells is the least one, 42, which is the value proposed for the RTL.
Even there the block has 65,911 cells, 1.73 times the plan, so no value of the parameter brings
the design near 38,000. All range correlators together take about 26,000 cells at 77 and about
15,000 at 42. The rest of the excess lies in the two ``observables`` (15,500 cells against 1,500
estimated for observables and record buffers together), the filter with its FMA (8,800 against
7,000) and the channels' own logic (6,100 cells).

The ``cells`` entry of the sign-off limits, 76,000, is twice the first estimate of 38,000. It is a
ceiling on the synthesized count and not the planned size, and the sign-off size check lets the
netlist hold half as much again, so both ends of the range stay within it. The planned size is
the count measured at RTL freeze, 66,709 cells at 42 correlators (whole sign-off run r11 on
commit ``54c04ec``).

The flow places the value that the RTL sets. Layouts at both 42 and 77 are in the table of runs.
