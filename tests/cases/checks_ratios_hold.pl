#!/usr/bin/perl
# Gives every standard cell the name of a hold buffer.
use strict;
use warnings;

local $/;
my $def = <STDIN>;

$def =~ s{^(COMPONENTS \d+ ;\n)(.*?)(^END COMPONENTS)}{
  my ($head, $body, $tail) = ($1, $2, $3);
  $body =~ s/^(\s*-\s+)(\S+)(\s+\S+_ASAP7_75t_)/${1}hold_$2$3/mg;
  $head . $body . $tail;
}mse or die "no COMPONENTS section\n";
print $def;
