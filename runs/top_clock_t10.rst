T10: the top's clock balanced again on the global route's wires
===============================================================

Run T9's global-route stage started its hold repair at -146.4 ps on 2,445 endpoints, from the slices' hit outputs into the hit merge, although the clock stage had put the slices' mean register arrival and the top registers' mean within 0.3 ps of each other. The cause was read on T9's clock database, routed globally in a session of its own, at FF:

::

   path u_slice_sw/hit_out_data[51] -> u_hit_merge.entry[819]_reg/D, hold at FF
                                     placement estimate   global route
   clock at u_slice_sw/clk                 193.5 ps         290.9 ps
   clock at u_hit_merge.entry[819]_reg     408.3 ps         709.6 ps
   slack                                  +147.7 ps         -67.1 ps

The hit merge's clock passes 9 delay buffers (``clkdelay_107`` to ``clkdelay_115``) that the clock stage stacked at the gate's pin. Legalizing in the crowded spine spread them between two spots 29 um apart, so the chain runs back and forth, and the global route takes each of those wires round the congestion: 88 to 102 um of guides for 29 um of half perimeter. The router also dropped the non-default rule on some of the hit merge's gated clock nets to relieve congestion (GRT-0273). The slices' trunk of BUFx24s on long straight wires gained only 97 ps. On the global route's wires the top's registers are therefore clocked well after the slices, which the placement estimate did not show.

T9's global-route stage was started again on the same database to see whether its hold repair could carry the difference. It made 10 moves in about seven minutes and was stopped.

Two trials then built the clock stage again, outside the build folder, with three more balancing rounds after the placement rounds, each on a fresh global route, and a chain stage counted at 1.5 times its placed delay so that a chain falls short rather than overshoots. Neither was kept in the flow.

.. list-table::
   :header-rows: 1

   * - figure
     - T9
     - T10a
     - T10b
   * - change
     - balanced on the placement estimate
     - three more rounds on the global route
     - as T10a, the divider's gate behind six buffers, hold repaired in function and with the scan controls at 1
   * - delay buffers in the global-route rounds
     - none
     - 94, 223, 114
     - 125, 160, 91
   * - slices' mean with their insertion, SS (ps)
     - 966.7 (placement)
     - 1,156.7 (global route)
     - 1,147.8 (global route)
   * - top registers' mean, SS (ps)
     - 966.4 (placement)
     - 1,166.6 (global route)
     - 1,155.9 (global route)
   * - setup after the stage's repair
     - +1.4 ps (placement); -13.8 ps at the global-route stage
     - -116.8 ps at the divider's gate enable
     - -19.5 ps at the hit port's gate enable
   * - hold at the start of repair
     - 17 buffers at the clock stage; -146.4 ps at 2,445 endpoints at the global-route stage
     - -151.1 ps at 3,883 endpoints, TNS -96.1 ns
     - -121.5 ps at 3,640 endpoints

The rounds on the global route balance the tree there, but the target creeps up each round (1,105.0, 1,186.3 and 1,204.5 ps in T10a), because each new chain is scattered like the old ones, and the whole tree ends 190 ps later than T9's. At that latency the divider's gate, which hangs on the root, takes its enable from registers clocked 1.17 ns later and misses setup by 116.8 ps (T10a). Six buffers ahead of the gate mended that in T10b. In T10a the hold repair, with the scan controls free, took the TNS from -96.1 to -9.8 ns and then spent over 700 moves without gain on ``u_counters.count[189]_reg/SE``, whose scan enable no sign-off mode times. In T10b, repaired in function, the repair reached -9.6 ns after 2,150 moves in about 45 minutes, while one scan input from the core clock into a register of ``clk_axi`` stayed at -121.5 ps: with both corners in one session, the divided clock takes the slow corner's latency up to its gate at the fast corner as well, which the six buffers made larger.

Neither trial reached the global-route stage. The finding is that delay chains at the sinks cannot balance the top, because the spine has no room to keep them compact: the top's tree reaches a 467 ps slice insertion through a die 613 um wide, and every chain placed in the spine is lengthened by the route. The next build of the top's clock must place the slices' and the gated branches' delay in the trunk, on straight wires (as the slices' trunk already is), so that the latency stays near T9's and the divided clock's gate can stay on the root. The top stays at T8's routed layout, with its misses in ``signoff/pending``.
