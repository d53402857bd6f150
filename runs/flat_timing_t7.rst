Flat timing of the assembled unit on T7 and R3
==============================================

``scripts/flat_timing.tcl`` read the top's final netlist and extraction of run T7 and the slice's final netlist of run R3, with R3's extraction (each cut with its resistance) annotated on each of the four slice copies, and timed the assembled unit in both modes at SS and FF, in a session each. Every session read all its wires and reported the unit as failing.

.. list-table::
   :header-rows: 1

   * - mode and corner
     - setup WNS (ps)
     - setup TNS (ps)
     - failing
     - hold WNS (ps)
     - hold TNS (ps)
     - failing
   * - func, SS
     - -342.2
     - -208,535
     - 4,484
     - -119.1
     - -22,124
     - 793
   * - func, FF
     - +126.0
     - 0
     - 0
     - -93.3
     - -53,988
     - 4,255
   * - shift, SS
     - +4,290.6
     - 0
     - 0
     - -119.1
     - -22,124
     - 793
   * - shift, FF
     - +4,544.8
     - 0
     - 0
     - -93.3
     - -53,988
     - 4,255

By region, at SS in mode ``func``:

::

   endpoints in   setup (ps)  failing    hold (ps)  failing   untimed
   top                -342.2      134       -119.1      681       657
   u_slice_nw         -143.5     1087        -25.4       28      1418
   u_slice_sw         -143.5     1090        -25.4       28      1418
   u_slice_ne         -143.5     1086        -25.4       28      1418
   u_slice_se         -143.5     1087        -25.4       28      1418

   slice       ports       pins  setup (ps)   hold (ps)     top side    margin  worst pin
   u_slice_nw  inputs       405        -8.8       111.0        872.6    -177.6  fill_data[74]
   u_slice_sw  outputs      179        66.7       -46.1        864.8    -228.8  scan_out[5]
   u_slice_ne  inputs       405       -77.1       100.7        977.4    -282.4  fill_data[74]
   u_slice_se  outputs      179       146.6      -119.1        741.8    -105.8  scan_out[4]

   mean clock arrival at the registers (ps): top 918.2, u_slice_nw 839.8, u_slice_sw 847.7, u_slice_ne 823.1, u_slice_se 824.0

Inside the slices flat timing agrees with the slice's own run (-143.5 against -145.9 ps at SS, -63.7 ps of hold at FF in both). The top side of the slice boundary takes more than its share in every copy: up to 977 ps of the 695 ps input budget at ``fill_data[74]`` of the north-east slice, and 865 ps of the 636 ps output budget at the south-west slice's ``scan_out[5]``. Part of this is the clock: the slices' registers have a mean arrival 70 to 95 ps before the top's (823 to 848 ps against 918 ps), where the top's tree was balanced to the slices' insertion in the views. Flat hold at SS misses by 119 ps on the top's side of ``scan_out[4]``.

The untimed endpoints (657 at the top, 1,418 in each slice) were counted but not examined in this run. None of these figures include the slice ECO, which is not yet routed (E1, E2).
