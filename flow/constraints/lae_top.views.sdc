# HEAD VIEWS
# Read after the mode's SDC wherever the top is timed with the heads' timing
# models (the final rounds, the stage reports, sign-off and the hand-off
# SDCs). Each model's arcs were written from the head's own SDC, whose 5%
# late derate they already hold, clock tree and data path alike; the arc at
# res_data[21] at SS is 449 ps late and 391 ps early on the head, and the
# model gives the late figure only. The top's SDC derates every cell again,
# so its early derate of 0.95 would leave such an arc at 1.05 x 0.95 of the
# head's nominal delay, and hold out of a head would read some 20 ps better
# than flat timing of both netlists does. On the heads' instances the early
# derate is therefore 0.95 / 1.05, rounded down: the early arc is then the
# nominal delay times 0.95, as inside the head. The late side keeps both
# derates, which is pessimistic by 5% of each arc.
set_timing_derate -early -cell_delay 0.904 [get_cells {u_head0 u_head1 u_head2 u_head3 u_head4 u_head5 u_head6 u_head7}]
