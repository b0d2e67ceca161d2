/^\*D_NET \*5 /,/^\*END/d
