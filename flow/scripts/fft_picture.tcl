# Placement picture of a finished block, spares highlighted.
# Usage: FFT_ODB=... FFT_PNG=... openroad -exit fft_picture.tcl

read_db $::env(FFT_ODB)
set height [ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDY]]

set spares {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[odb::dbIntProperty_find $inst eco_spare] ne "NULL"} { lappend spares [$inst getName] }
}

gui::show [format {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/Fill cell" visible false
  gui::set_display_controls "Shape Types/Routing/*" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::set_display_controls "Misc/Detailed view" visible true
  foreach name {%s} { gui::highlight_inst $name 0 }
  save_image -resolution %g {%s}
} $spares [expr {$height / 420.0}] $::env(FFT_PNG)] false
