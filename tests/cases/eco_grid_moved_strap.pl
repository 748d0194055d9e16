#!/usr/bin/perl
# Moves the first M6 strap of the special nets up by one M6 track (144 nm).
use strict;
use warnings;

my $in_special = 0;
my $done = 0;
while (my $line = <STDIN>) {
  $in_special = 1 if $line =~ /^SPECIALNETS/;
  $in_special = 0 if $line =~ /^END SPECIALNETS/;
  if ($in_special && !$done
      && $line =~ /^(\s*(?:NEW|\+ ROUTED) M6 \d+ \+ SHAPE STRIPE \( -?\d+ )(-?\d+)( \) \( -?\d+ )(-?\d+)( \).*)$/s) {
    $line = $1 . ($2 + 144) . $3 . ($4 + 144) . $5;
    $done = 1;
  }
  print $line;
}
die "no M6 strap found\n" unless $done;
