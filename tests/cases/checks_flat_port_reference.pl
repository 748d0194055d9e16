#!/usr/bin/perl
# Refers the core clock's port budgets in a flat timing log to a register of u_part6.
use strict;
use warnings;

my $changed = 0;
while (my $line = <STDIN>) {
  $changed += $line =~ s/^(port_reference clk )\S+/$1u_part6\/u_lookup.probe_addr[5]\$_DFF_P_\/CLK/;
  print $line;
}
die "no port reference of clk found\n" unless $changed;
