#!/usr/bin/perl
# Adds 1 pF on the partition's clock root net, the first node after its driver.
use strict;
use warnings;

local $/;
my $spef = <STDIN>;

my ($unit) = $spef =~ /^\*C_UNIT 1 (PF|FF)\s*$/m or die "no *C_UNIT in the SPEF\n";
my $added = $unit eq 'PF' ? 1.0 : 1000.0;
my ($net) = $spef =~ /^(\*\d+) clknet_0_clk\s*$/m;
$net = 'clknet_0_clk' unless defined $net;
my $name = quotemeta $net;

$spef =~ s/^(\*D_NET $name )(\S+)(\n(?:(?!\*END).*\n)*?\*CAP\n\d+ \S+ )(\S+)/$1 . ($2 + $added) . $3 . ($4 + $added)/me
  or die "no capacitance of net clknet_0_clk found\n";
print $spef;
