# Every fixed supply pin on the grid

# Cells that are not yet legal, such as tie cells placed at macro pins, are left to the placed design.
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}
