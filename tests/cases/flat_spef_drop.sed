# A hundred nets of the front end lose their parasitics: those of name-map indices 100 to 199.
/^\*D_NET \*1[0-9][0-9] /,/^\*END/d
