#!/usr/bin/perl
# Swaps every placed standard cell for its SLVT twin.
use strict;
use warnings;

local $/;
my $def = <STDIN>;

$def =~ s{^(COMPONENTS \d+ ;\n)(.*?)(^END COMPONENTS)}{
  my ($head, $body, $tail) = ($1, $2, $3);
  $body =~ s/(_ASAP7_75t_)(?:R|L)\b/${1}SL/g;
  $head . $body . $tail;
}mse or die "no COMPONENTS section\n";
print $def;
