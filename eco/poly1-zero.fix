# Zero polynomial 1 rejected with code 2, on the routed 1.3 top
#
# In the 1.3 netlist the parser's code-2 causes of a configuration header
# meet in the OR5 _20168_, whose output reaches the D input of
# u_parser.code_q[1] through the code-2 term of the AO332 _20171_ (type 1,
# tlast, ST_CHECK). One cause is the AND4 _20166_ (net _08069_), which
# enters the OR5 through input B of the AO21 _20167_. The zero detect of
# polynomial 1 already exists for the mask check (_08051_, the AND5
# _20148_), so the fix hands that AO21 input the OR of both: a NOR2 of the
# two, inverted by a NAND2 whose inputs are joined. The OR5's late inputs
# are left alone, since the paths into them set the slack of code_q[1].
# Both spares come from the NAND2/NOR2 group of one cluster, so only that
# group's tie net loses pins.
#
#   spare LABEL KIND PIN=NET ...   a free spare of KIND nearest to the pins it serves
#   move INSTANCE/PIN NET          a pin of the start taken to another net
#   new:NAME                       a net that the fix makes

spare reject_n nor A=_08069_ B=_08051_ Y=new:fix_code2_n
spare reject nand A=new:fix_code2_n B=new:fix_code2_n Y=new:fix_code2
move _20167_/B new:fix_code2
