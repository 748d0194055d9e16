#!/usr/bin/perl
# Adds 2 pF on the top's input net core6_bp_ready, at the port.
use strict;
use warnings;

local $/;
my $spef = <STDIN>;

my ($unit) = $spef =~ /^\*C_UNIT 1 (PF|FF)\s*$/m or die "no *C_UNIT in the SPEF\n";
my $added = $unit eq 'PF' ? 2.0 : 2000.0;
my ($net) = $spef =~ /^(\*\d+) core6_bp_ready\s*$/m;
$net = 'core6_bp_ready' unless defined $net;
my $name = quotemeta $net;

$spef =~ s/^(\*D_NET $name )(\S+)(\n(?:(?!\*END).*\n)*?\*CAP\n\d+ \S+ )(\S+)/$1 . ($2 + $added) . $3 . ($4 + $added)/me
  or die "no capacitance of net core6_bp_ready found\n";
print $spef;
