[options]
mode @MODE@
depth @DEPTH@

[engines]
@ENGINE@

[script]
read_rtlil miter.il
prep -top miter

[files]
miter.il
