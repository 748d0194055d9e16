#!/usr/bin/perl
# Turns the first two-input AND of a netlist into an OR, on the same pins.
use strict;
use warnings;

my $done = 0;
while (my $line = <STDIN>) {
  if (!$done && $line =~ s/^(\s*)AND2x2_ASAP7_75t_R(\s)/$1OR2x2_ASAP7_75t_R$2/) {
    $done = 1;
  }
  print $line;
}
die "no AND2x2 cell found\n" unless $done;
