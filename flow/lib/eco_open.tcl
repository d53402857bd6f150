# Routed level with parasitics from a separate extraction

# Extract a routed stage in a session of its own, then open it with that
# extraction at both corners
# Extraction rewrites every wire in the database and drops the router's
# patches (160,808 rectangles in the slice's DEF of run R7 before it, 611
# after). A detailed route in the same session then saw the old wires as new
# violations: 1.7 million at 30% of the first pass (runs E1, E4 and R8). The
# fillers come out, so that new and resized cells find room.
proc eco_open_extracted {stage} {
  set spef $::out/${stage}_extracted.spef
  exec >@stdout 2>@stderr env STAGE=$stage SPEF=$spef \
    openroad -exit -no_splash -threads $::env(THREADS) flow/lib/extract.tcl
  if {"SL" ni $::vt} {
    lappend ::vt SL
  }
  open_stage $stage {slow fast}
  if {[[ord::get_db] findMaster BUFx2_ASAP7_75t_SL] eq "NULL"} {
    foreach lef [cell_lef SL] {
      read_lef -library $lef
    }
  }
  remove_fillers
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
  read_constraints_on_tree
}
