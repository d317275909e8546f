# rpu_top after the repair after placement: hold test_mode at 0 again, as
# the flow's constraints do
set_case_analysis 0 [get_ports test_mode]
set test_net [[[ord::get_db_block] findBTerm test_mode] getNet]
puts "resize: test_mode held at 0 again; its port net [$test_net getName] has [llength [$test_net getITerms]] loads"
