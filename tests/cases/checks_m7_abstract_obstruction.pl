#!/usr/bin/perl
# Obstructs reserved M7 track 3000 (x = 0.016 + 0.192 * 1000 um) over 10 um in the abstract.
use strict;
use warnings;

my $done = 0;
while (my $line = <STDIN>) {
  print $line;
  if (!$done && $line =~ /^\s*OBS\s*$/) {
    print "    LAYER M7 ;\n      RECT 192.000 0.000 192.032 10.000 ;\n";
    $done = 1;
  }
}
die "no OBS section in the abstract\n" unless $done;
