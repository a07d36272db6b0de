# expect: settings: core_utilization 0.55
s/^set core_utilization .*/set core_utilization 0.55/
