# banks 1 and 2 of set 0 trade names, so a fault planted by name is reported under the other index
s/\\g_set\[0\]\.g_bank\[1\]\.u_bank\.u_sram\.u_macro /\\g_set[0].g_bank[9].u_bank.u_sram.u_macro /
s/\\g_set\[0\]\.g_bank\[2\]\.u_bank\.u_sram\.u_macro /\\g_set[0].g_bank[1].u_bank.u_sram.u_macro /
s/\\g_set\[0\]\.g_bank\[9\]\.u_bank\.u_sram\.u_macro /\\g_set[0].g_bank[2].u_bank.u_sram.u_macro /
