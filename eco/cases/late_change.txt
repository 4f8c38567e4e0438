late_r2
late_r13
late_balance_two
late_dedicated
late_two_restricted
late_data_borrower
late_random
late_deadlock
late_beyond_reserve
late_replay_restricted
late_replay_response
