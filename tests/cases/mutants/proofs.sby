[tasks]
ingress ingress_top proof
ingress_bad ingress_top bad
facts facts_top proof
facts_bad facts_top bad
egress egress_top proof
egress_bad egress_top bad
packer_26 packer_top proof
packer_91 packer_top proof
packer_104 packer_top proof
packer_bad packer_top bad

[options]
proof: mode prove
bad: mode bmc
bad: depth 40

[engines]
proof: abc pdr
bad: abc bmc3

[script]
read_json design.json
ingress_top: prep -top ingress_proof
facts_top: prep -top packer_facts_proof
egress_top: prep -top egress_proof
packer_top: prep -top packer_proof
bad: setundef -zero -init

[files]
design.json
