# A hand-off SDC that sources the helper of the sign-off command again.
print "source /opt/signoff/sdc.tcl\n";
print while <>;
