# Flow constraints

# Leave scan_en free
# With scan_en held at 1 the timer passes no clock through the clock gates, and the flow would then repair no
# shift hold behind them. Sign-off's shift mode holds it at 1.
set ::flow_scan_free 1
source constraints/hje_func.sdc
