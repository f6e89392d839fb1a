# Loads of u_s0._0024_, about 8 um from the centre of spare group 0
point patch_0 {u_s0._0024_} {{u_s0._0362_} A2 {u_s0._0363_} A1}
