/^ *- u_linebuf\.g_row\\\[3\\\]\.u_left\.u_ram fakeram_256x128 /s/) FN ;/) E ;/
