# Connections of the shard patch on the OR2x2 and AO21x1 of spare group 0
spare_use {spare_g0_AO21x1_21} AO21x1_ASAP7_75t_R {A1 {net _02567_} A2 {net u_s0._0012_} B {new metal_eco_either} Y {new metal_eco_patch_0}}
spare_use {spare_g0_OR2x2_12} OR2x2_ASAP7_75t_R {A {net u_s0._0009_} B {net u_s0._0024_} Y {new metal_eco_either}}
move_loads {u_s0._0024_} {metal_eco_patch_0} {{u_s0._0362_} A2 {u_s0._0363_} A1}
