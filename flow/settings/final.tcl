# Final

# Fill: decaps where they fit, fillers in the gaps. Each gap takes the Vt of its
# neighbours, so every flavour is offered.
set fill_cells {}
foreach vt {R L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$vt
  }
}
