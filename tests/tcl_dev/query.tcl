# Database query for the developer tests

read_db $::env(KS_QUERY_ODB)
set block [ord::get_db_block]
eval $::env(KS_QUERY)
