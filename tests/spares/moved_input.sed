s/ ( spare_g41_NAND2xp5_1 B )//
/^ *- spare_g42_tie_1 /s/ (/ ( spare_g41_NAND2xp5_1 B ) (/
