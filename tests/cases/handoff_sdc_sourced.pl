# A hand-off SDC that sources the procedure file of the sign-off command again.
print "source /opt/signoff/sdc.tcl\n";
print while <>;
