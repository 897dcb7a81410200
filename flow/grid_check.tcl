# every supply net in one piece and reaching its pins
foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning
}
