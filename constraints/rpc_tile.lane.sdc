# March tile, lane register

# Paths from the lane register are false in functional mode. The register holds its instance's tied lane number
# from the first clock on, so its output never switches once the core is out of reset, and the tile asserts that
# it stays stable. Flat timing of the top would otherwise take the tied values of each copy as switching
# together. The layout's constraints leave this out, so that hold is repaired on the register's scan hops.
set_false_path -from [get_cells {lane[*]*}]
