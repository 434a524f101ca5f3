# ROUTE-ECO, SECOND ROUND
# The top's route-eco stage makes one round of repair on the extracted
# wires and no second round.
proc route_eco_second_round { original } {
  return [list {} {} 0]
}
