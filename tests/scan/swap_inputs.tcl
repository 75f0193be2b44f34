# Failing case: scan_in[1] and scan_in[2] swapped, two chains of equal length

set block [ord::get_db_block]
set first [$block findBTerm "scan_in\[1\]"]
set second [$block findBTerm "scan_in\[2\]"]
set first_net [$first getNet]
set second_net [$second getNet]
$first disconnect
$second disconnect
$first connect $second_net
$second connect $first_net
puts "Swapped the nets of scan_in\[1\] and scan_in\[2\]"
