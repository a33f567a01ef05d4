# Bad flow settings for scripts/check_floorplan: utilization and top routing
# layer off the plan of edc_channel.
export CORE_UTILIZATION = 60
export MAX_ROUTING_LAYER = M6
