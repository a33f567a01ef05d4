# Trunk report with the insertion of the first gate row unreadable
0,/ICGx1_ASAP7_75t_R/s/\(ICGx1_ASAP7_75t_R .*) *[0-9]* *[0-9]*\) *[0-9.]* /\1 n\/a /
