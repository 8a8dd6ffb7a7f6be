# the parser of the 6.25 Gb/s grade against the block's, every output and
# register in every cycle from reset; make fills in the grade's source
read_slang rtl/cyl_pkt_parser.sv --top cyl_pkt_parser
proc
opt_clean
rename cyl_pkt_parser gold
design -stash gold

read_slang -D CYL_GRADE_6G25 @GRADE_SOURCE@ --top cyl_pkt_parser
proc
opt_clean
rename cyl_pkt_parser gate
design -stash gate

design -copy-from gold -as gold gold
design -copy-from gate -as gate gate
async2sync

# continued_left is a candidate whose value at header index 0 no state uses
equiv_make -blacklist tests/parser/grade_equiv_blacklist.txt gold gate equiv
hierarchy -top equiv
equiv_simple -undef -seq 1
equiv_induct -undef -seq 2
equiv_status -assert
