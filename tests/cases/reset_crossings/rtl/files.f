rdc_reset_sync.v
rdc_pair.v
