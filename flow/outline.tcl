# Die plan shared by both levels: the lanes' shape follows from it

set die_aspect 2.0
set west_margin 40.0
set north_margin 40.0
set lane_channel 60.0
set lanes 4
set east_strip 200.0
set south_band_min 330.0
set logic_band_min 80.0
set macro_halo 20.0

# Event SRAM height, for the south band before the top is read
set event_sram_height 219.77

# Outline frozen at the RTL freeze
# The lane's core and die and the chip's die are the numbers that the
# derivation below gave for the frozen RTL at 52% utilization (Borage-PPU
# specification, Floorplan). They no longer follow each synthesis, so a
# change in cell area moves no pin or strap.
set lane_core_size {1591.68 767.34}
set lane_die_size {1599.36 774.90}
set chip_die_size {1839.36 3681.72}
