#!/usr/bin/perl
# Adds 2 pF on the partition's lk_probed output net, the first node after its driver.
use strict;
use warnings;

local $/;
my $spef = <STDIN>;

my ($unit) = $spef =~ /^\*C_UNIT 1 (PF|FF)\s*$/m or die "no *C_UNIT in the SPEF\n";
my $added = $unit eq 'PF' ? 2.0 : 2000.0;
my ($net) = $spef =~ /^(\*\d+) lk_probed\s*$/m;
$net = 'lk_probed' unless defined $net;
my $name = quotemeta $net;

$spef =~ s/^(\*D_NET $name )(\S+)(\n(?:(?!\*END).*\n)*?\*CAP\n\d+ \S+ )(\S+)/$1 . ($2 + $added) . $3 . ($4 + $added)/me
  or die "no capacitance of net lk_probed found\n";
print $spef;
