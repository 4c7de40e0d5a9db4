# Antenna repair with a margin after detailed routing
# The router's own antenna rounds stop once the ratios that it reads from the cell and technology
# LEF are met. The strict rule deck measures the drawn shapes and can read a net a few percent
# higher: on the routed top of release 1.5 it read 202.88 and 201.57 against the limit of 200 at
# two gates for which the router read cumulative Metal3 ratios of 199.41 and 199.12. These rounds
# repair every net within ANTENNA_RATIO_MARGIN percent of a limit, for at most the flow's number
# of antenna rounds, and route again after each.
set antenna_margin $::env(ANTENNA_RATIO_MARGIN)
set antenna_margin_rounds 0
while {$antenna_margin_rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)
       && [repair_antennas -ratio_margin $antenna_margin]} {
    detailed_route {*}$::all_args
    incr antenna_margin_rounds
}
puts "antenna_margin: $antenna_margin_rounds rounds of repair at a margin of $antenna_margin%"
