/^ *- ahb_hresp + NET ahb_hresp /,/;$/s/+ \(FIXED\|PLACED\) ( [0-9]* [0-9]* )/+ \1 ( 42 60000 )/
/^ *- u_enh cabac_enh /s/) N ;$/) FS ;/
