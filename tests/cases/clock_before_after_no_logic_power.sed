# Release 1.4's sign-off report with the logic power goal's figure renamed, so that it has none
# expect: has no figure logic_power_mw
s/^  "logic_power_mw": /  "logic_power_lost_mw": /
