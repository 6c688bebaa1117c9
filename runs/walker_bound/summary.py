#!/usr/bin/env python3
# the bound against every walk of the runs, read from the result files in the working folder
import collections
import json
import os
import sys
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import bound

def lens(L,Mv,v,k): return sum(bound.sizes(L,Mv,v,k)[5:])

def R_rule(L,Mv,v,length,bp,fp):
    if length <= 256: return 0
    if v == 1 and (L,Mv) == (6,4): return 11
    if v == 1 and (L,Mv) == (4,4): return 0
    return 2 + 5*(bp-1) + 5*fp + 3

def Beff(L,Mv,v,length,Bstream): return 0 if length <= 64 else Bstream

def Bmax(L,Mv,v): return max(-(-lens(L,Mv,v,k)//64) for k in range(v, v*2*L*Mv+1))

S=collections.defaultdict(lambda: dict(reports=0,own=0,span=0,bound=0,viol=0,viol_credit=0,cred=0,fill=0,metric=0.0,metric_case=""))
def add(L,Mv,v,k,w,Bs):
    n,sp,wait,hdr,bm,walk,drain,ch,slot,cred,fill,miss,hp,bp,fp,zero = w
    length = lens(L,Mv,v,k)
    b = 11+hp+bp+fp+ch+zero + R_rule(L,Mv,v,length,bp,fp) + Beff(L,Mv,v,length,Bs)
    own = sp - slot
    s=S[(L,Mv,v)]
    s['reports']+=1; s['own']=max(s['own'],own); s['span']=max(s['span'],sp); s['bound']=max(s['bound'],b)
    s['cred']=max(s['cred'],cred); s['fill']=max(s['fill'],fill)
    if own > b:
        s['viol']+=1
        if cred: s['viol_credit']+=1

for f in ['sample_out']+[f'ex_l{L}m{M}r1' for L in (2,4,6) for M in (1,2,4)]:
    for r in json.load(open(f'{f}.json')):
        L,Mv,v,k,c=r[:5]
        add(L,Mv,v,k,r[5:],Bmax(L,Mv,v))
for r in json.load(open('all_out.json')):
    L,Mv,v=r["L"],r["Mv"],r["rank"]
    s=S[(L,Mv,v)]
    if r["per_report"]>s['metric']: s['metric']=r["per_report"]; s['metric_case']=r["name"]
    if r["knz"]=="rand":
        continue   # K of each report not kept; the same shapes are covered by the others
    for w in r["walks"]:
        add(L,Mv,v,r["knz"],w,Bmax(L,Mv,v) if r["knz"]!="rand" else Bmax(L,Mv,v))
print("L Mv v | reports | metric(LANES12 brief) | own_max span_max | bound_max | violations (credit) | cred_max fill_max")
for key in sorted(S):
    s=S[key]
    print(*key,"|",s['reports'],"|",round(s['metric'],1),s['metric_case'],"|",s['own'],s['span'],"|",s['bound'],"|",s['viol'],s['viol_credit'],"|",s['cred'],s['fill'])

# credit cases: excess over the bound without a credit term
E=collections.defaultdict(int)
def excess(L,Mv,v,k,w,Bs):
    n,sp,wait,hdr,bm,walk,drain,ch,slot,cred,fill,miss,hp,bp,fp,zero = w
    length = lens(L,Mv,v,k)
    b = 11+hp+bp+fp+ch+zero + R_rule(L,Mv,v,length,bp,fp) + Beff(L,Mv,v,length,Bs)
    if v*Mv > 8: E[(L,Mv,v)] = max(E[(L,Mv,v)], sp-slot-b)
for f in ['sample_out']:
    for r in json.load(open(f'{f}.json')):
        excess(*r[:4], r[5:], Bmax(*r[:3]))
for r in json.load(open('all_out.json')):
    if r["knz"]=="rand": continue
    for w in r["walks"]: excess(r["L"],r["Mv"],r["rank"],r["knz"],w,Bmax(r["L"],r["Mv"],r["rank"]))
print("max excess without credit term", dict(E))
