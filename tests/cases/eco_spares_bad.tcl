# Two clusters of four spares beside four logic cells. In so small a layout the
# spares take most of the cell area, so the share limit is lifted to 1.
set spare_mix {INVx1_ASAP7_75t_L 1 BUFx2_ASAP7_75t_L 2 SDFHx1_ASAP7_75t_L 1}
set spare_tie_master TIELOx1_ASAP7_75t_L
set spare_reach 30
set spare_area_share 1
