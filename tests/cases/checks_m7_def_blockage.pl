#!/usr/bin/perl
# Drops the blockage of the second reserved M7 track.
use strict;
use warnings;

my $seen = 0;
while (my $line = <STDIN>) {
  if ($line =~ /^\s*- LAYER M7 RECT / && ++$seen == 2) {
    next;
  }
  print $line;
}
die "fewer than two M7 blockages\n" if $seen < 2;
