#!/usr/bin/perl
# Drops the arbiter's pairs with the broadcast registers and every traced branch from a clock sink list.
use strict;
use warnings;

my $dropped = 0;
while (my $line = <STDIN>) {
  if ($line =~ /^# (pair arbiter_broadcast|branch) /) {
    $dropped++;
    next;
  }
  print $line;
}
die "no pairs or branches found\n" unless $dropped;
