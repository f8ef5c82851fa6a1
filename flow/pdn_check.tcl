# Supply connectivity after the grid is built; an open stops the flow here
check_power_grid -net VDD
check_power_grid -net VSS
