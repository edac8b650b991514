# Nets outside the ECO to which the ECO's detailed routing may add patch
# rectangles and nothing else (checked by eco/held_wires.py; a name here
# that gains no patch fails that check).
#
# Run 13: the router added one M3 patch, 18 x 12 nm, under the VIA34 at
# (68.877, 61.116) um on this frame-builder net, about 2 um from the spare
# group spare_builder_8, whose tie-off net the ECO routed. The net keeps every
# segment and via it had in release 1.0. Why the router patched a net that it
# did not route was not traced; the sign-off drc check passes with the patch.
u_frame_builder\/write_data_AND2x2_ASAP7_75t_R_Y_19_B_AO21x1_ASAP7_75t_R_Y_A1
