# CONGESTION ESTIMATE
# The layout tool routes a copy of the placed design and reports where it would crowd,
# which takes the place of a trial global route.
check_routability -report_file $build/reports/place_congestion.rpt
