read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

# Cells without wires, at 0.15 um a pixel, since the viewer leaves out
# cells that come out smaller than a few pixels. The picture is shrunk later.
save_image -resolution 0.15 -display_option {{Nets/*} false} $::env(IMAGE)
