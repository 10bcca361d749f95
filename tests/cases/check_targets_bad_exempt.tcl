# Target checks, bad case exemptions

set fanout_exempt {
    {{*valid*}
        "the valid bit enables its stage"}
}
