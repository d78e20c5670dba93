# Signals on met5

# Judge the placed design with settings that let signals route on met5, under the power straps
set channel [file tempfile bad_settings check_case_layers.mk]
puts $channel "export MAX_ROUTING_LAYER = met5"
close $channel
lappend config $bad_settings
