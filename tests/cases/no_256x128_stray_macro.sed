# The low half of firm bank 0 is instantiated on the withdrawn 256x128 macro
s/^\( *\)fakeram_256x64 \(\\u_firm0_lo\.u_macro \)/\1fakeram_256x128 \2/
