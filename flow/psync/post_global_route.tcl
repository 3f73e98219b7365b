# long channel nets still broke the antenna rule after detailed routing, at ratios up to 828 against 200,
# and a repair after detailed routing reroutes the whole die; they are repaired here with 30% margin
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose
check_antennas
