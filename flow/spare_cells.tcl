# spare cluster, row by row from the west; the tie cell drives every input of its cluster
set ::spare_rows {
  {SDFHx1_ASAP7_75t_L INVx1_ASAP7_75t_R NAND2x1_ASAP7_75t_R TIELOx1_ASAP7_75t_R}
  {SDFHx1_ASAP7_75t_L INVx1_ASAP7_75t_R NOR2x1_ASAP7_75t_R}
  {NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R AND2x2_ASAP7_75t_R OR2x2_ASAP7_75t_R XOR2x2_ASAP7_75t_R}
  {AOI22x1_ASAP7_75t_R OAI22x1_ASAP7_75t_R BUFx8_ASAP7_75t_R}
}
set ::spare_tie_master TIELOx1_ASAP7_75t_R

# every point of the standard-cell area lies within this Manhattan distance of a whole cluster's centre
set ::spare_reach_um 20

# cluster centres on a staggered grid: rows this far apart, and each row's clusters twice as far apart
set ::spare_pitch_um 19
